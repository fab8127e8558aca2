# Herat-SAR engineering change on the routed database
#
# The detailed route is timed on extracted parasitics, as sign-off times
# it, and what the estimates before it missed is mended here: slew and
# capacitance, setup and hold at both corners. Only new and changed cells
# move, and only the nets whose pins changed are routed again.

source flow/common.tcl
source flow/backend.tcl
source flow/macro_paths.tcl
source flow/extract.tcl
source flow/balance.tcl
source flow/modes.tcl

# The clock procedures read the extracted parasitics that this stage reads,
# not placement estimates
set ::balance_estimate none

# Eight threads, pinned, as the detailed route has
set_thread_count 8

set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
free_scan_enable
set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Each instance's master and place, and each net's pins, to find what the
# repair changed
proc layout_state {} {
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return [list $instances $nets]
}

# The detailed route stage extracted both corners after saving
set route_spef $build_dir/route/$design
read_corner_spefs $route_spef
progress "read the detailed route's parasitics"

lassign [layout_state] instances_before nets_before
global_route -start_incremental

# Tune the clock on the extracted tree. The estimates before the route put
# some subtrees up to 0.4 ns early or late against the extraction (run r09:
# the scheduler's subtree 0.42 ns later, dsp_out's 0.21 ns earlier), so the
# subtree delays that the tree step added are taken off the latest subtree
# while it stays the latest, and the balancing of the tree step runs again
# on extracted delays, with the skew schedule's offsets.
set schedule [read_skew_schedule signoff/skew_schedule.csv]
set roots {}
foreach inst [$block getInsts] {
    if {[string match *_u_gate_buffer [$inst getName]] || [$inst getName] eq "core_clk_ungated_buffer"} {
        lappend roots $inst
    }
}
if {[llength $roots] != 7} {
    error "eco: found [llength $roots] subtree roots of core_clk, not seven"
}

# The subtree delay buffers between a root's gate and the root
proc subtree_delays {root} {
    set found {}
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
            return $found
        }
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Take a buffer out: its loads move to its input net
proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    puts "eco: took [$inst getName] out of the clock tree"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Clock slew. Sign-off holds every clock pin to 150 ps at the typical
# corner, and run r09 had 143 over, up to 467 ps, which the estimates before
# the route had not shown. The driver of each clock net with a sink slower
# than 0.2 ns at the slow corner, where slews run about half as long again,
# is sized up one step, before the tuning below measures the tree.
set clock_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set_case_analysis 0 [get_ports scan_en]
set slow_drivers [dict create]
set slow_pins 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && [string is double $slew] && $slew > 0.2} {
        incr slow_pins
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set slow_drivers [[$iterm getInst] getName] 1
            }
        }
    }
}
set upsized 0
set largest {}
foreach name [dict keys $slow_drivers] {
    set inst [$block findInst $name]
    set index [lsearch $clock_buffers [[$inst getMaster] getName]]
    if {$index >= 0 && $index < [llength $clock_buffers] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$index + 1}]]]
        incr upsized
    } else {
        lappend largest $name
    }
}
puts "eco: $slow_pins clock pins over 0.2 ns of slew, on [dict size $slow_drivers] nets; $upsized drivers sized up"

# A net whose driver is the largest buffer already has slow sinks because
# its wire is long: in the trial on run r09 these were the leaf nets of
# reg_clk and tx_clk, whose registers lie apart. Its slow sinks get a
# clkbuf_8 for each 150 um square that they lie in, at their centre.
set ::balance_prefix clock_split
set split 0
foreach name $largest {
    set net [[[$block findInst $name] findITerm X] getNet]
    set squares [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew] || $slew <= 0.2} {
            continue
        }
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set key [expr {int($x / 150)}],[expr {int($y / 150)}]
        dict lappend squares $key [get_full_name $pin]
    }
    dict for {key pins} $squares {
        delay_pins $pins sky130_fd_sc_hd__clkbuf_8
        incr split
    }
    puts "eco: $name drives slow sinks in [dict size $squares] squares"
}
puts "eco: $split buffers put in beside slow clock sinks"

set ::balance_prefix clock_tune
set root_names [lmap root $roots {$root getName}]
for {set step 0} {$step < 6} {incr step} {
    set latencies [clock_sink_latencies core_clk]
    set free [free_latencies $latencies [scheduled_pins $latencies $schedule]]
    set highest [dict create]
    dict for {pin arrival} $free {
        set root [clock_subtree_root $pin $root_names]
        if {![dict exists $highest $root] || [dict get $highest $root] < $arrival} {
            dict set highest $root $arrival
        }
    }
    set ranked [lsort -real -decreasing -stride 2 -index 1 $highest]
    lassign $ranked latest_root latest_arrival next_root next_arrival
    puts [format "eco: latest subtree %s at %.3f ns, next %s at %.3f ns" $latest_root $latest_arrival $next_root $next_arrival]
    set delays [subtree_delays [$block findInst $latest_root]]
    if {![llength $delays] || $latest_arrival - $next_arrival < 0.1} {
        break
    }
    remove_clock_buffer [lindex $delays 0]
}
unset_case_analysis [get_ports scan_en]
balance_clock core_clk $roots 0.45 $schedule
foreach clock {core_clk rx_clk tx_clk reg_clk} {
    balance_port_registers $clock 0.1 $schedule
}

puts "eco: [delay_input_captures core_clk 0.3 3 clock_tune_skew] delay buffers at input captures of core_clk"
progress "tuned the clock tree"

# Slew and capacitance, with a little to spare, then setup at the slow
# corner and hold at both
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
progress "repaired on the extracted parasitics"

# Hold in shift mode. The tester clocks every domain from scan_clk, so the
# crossings' flops and the ports get hold checks that the functional mode
# leaves out: run r09 missed hold there by up to 0.175 ns on flops and
# 0.085 ns on outputs, at the fast corner.
use_mode shift
read_corner_spefs $route_spef
report_slack_table $eco_dir/slack_shift_before.txt
repair_timing -hold -hold_margin 0.03 -verbose
progress "repaired hold in shift mode"
use_mode func
read_corner_spefs $route_spef

# Legalize the new and resized cells only: every cell that the repair left
# as it was is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
            && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep a site free on each side of every new and resized cell. Placed
# against a routed register, a new buffer left it without a usable access
# point for one pin, and the router stopped (DRT-1231), in two trials on
# run r09.
set moving {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
        lappend moving [$inst getName]
    }
}
if {[llength $moving]} {
    set_placement_padding -instances [get_cells $moving] -left 1 -right 1
}
if {[catch {detailed_placement} message]} {
    puts "eco: detailed placement stopped: $::errorInfo"
    error "eco: detailed placement stopped: $message"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again every net whose pins changed, were added or moved
lassign [layout_state] instances_after nets_after
set moved {}
dict for {name state} $instances_after {
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } elseif {$touched} {
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt

# Find pin access for every cell once, here, and route with it. Left to
# the router, which finds pin access again among the wires already routed,
# it stopped on registers' reset pins without an access point (DRT-1231) in
# two trials on run r09 and in the first pass of run r10.
pin_access
detailed_route -no_pin_access -output_drc $eco_dir/drc.rpt -verbose 1
progress "routed the change"

# Repair the antennas that the new wires show, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    pin_access
    detailed_route -no_pin_access -output_drc $eco_dir/drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $eco_dir/antennas.txt
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations detailed-route violations"
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Save before extracting, which drops the router's patches from the database
write_db $eco_dir/$design.odb
progress "wrote $eco_dir/$design.odb"

# Time the result on fresh extraction, in both modes
extract_corners $eco_dir/$design
read_corner_spefs $eco_dir/$design
report_slack_table $eco_dir/slack.txt
report_macro_paths $eco_dir/macro_paths.txt
report_clock_arrivals $eco_dir/clock_arrivals.txt
report_hold_buffers $eco_dir/hold_buffers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.txt
report_design_area
use_mode shift
read_corner_spefs $eco_dir/$design
report_slack_table $eco_dir/slack_shift.txt

progress "timed the change"
