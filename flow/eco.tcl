# Herat-SAR engineering change on the routed database

source flow/common.tcl
source flow/backend.tcl
source flow/macro_paths.tcl
source flow/extract.tcl
source flow/modes.tcl

set_thread_count 12

set ::clock_tree_built 1
load_stage route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
free_scan_enable
set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# Record each instance's master and place, and each net's pins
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

# Report the slew, capacitance and fanout checks: the violators of each and
# the worst pin
proc report_electrical {file} {
    tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
    tee -quiet -variable worst {report_check_types -max_slew -max_capacitance -max_fanout -digits 3}
    set counts [dict create "max slew" 0 "max capacitance" 0 "max fanout" 0]
    set check ""
    foreach line [split $violators "\n"] {
        if {[dict exists $counts [string trim $line]]} {
            set check [string trim $line]
        } elseif {$check ne "" && [string match "*(VIOLATED)" $line]} {
            dict incr counts $check
        }
    }
    set out [open $file w]
    dict for {check count} $counts {
        puts $out [format "%-16s %6d violators" $check $count]
    }
    puts $out $worst
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# Report clock pins over a slew at the slow corner, and the slowest
proc report_clock_pin_slew {limit} {
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            continue
        }
        if {$slew > $limit} {
            incr count
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "eco: %d clock pins over %.2f ns of slew, slowest %.3f ns at %s" $count $limit $worst $worst_pin]
    return $count
}

# The detailed route stage extracted both corners after saving
set route_spef $build_dir/route/$design
read_corner_spefs $route_spef
progress "read the detailed route's parasitics"

# Estimate from placement the nets whose pins changed since the route, where
# the extraction read again no longer fits
proc estimate_changed_nets {nets_before} {
    est::set_parasitics_src placement
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            set sta_net [sta::find_net $name]
            if {$sta_net ne "NULL"} {
                est::estimate_parasitic_net $sta_net
                incr count
            }
        }
    }
    puts "eco: $count changed nets estimated from placement"
}

# Report the route as it stands, in both modes
report_slack_table $eco_dir/slack_before.txt
report_electrical $eco_dir/electrical_before.txt
report_clock_pin_slew 0.2
use_mode shift
read_corner_spefs $route_spef
report_slack_table $eco_dir/slack_shift_before.txt
report_electrical $eco_dir/electrical_shift_before.txt
use_mode func
read_corner_spefs $route_spef
progress "reported the route before the change"

lassign [layout_state] instances_before nets_before

# Estimate the nets that the change makes or edits from placement, and keep
# the extraction for the rest. Without a source the repairs timed new nets
# without wire: in a trial on run r12's route, setup fell from +0.417 ns to
# -0.375 ns once the change was routed and extracted.
est::set_parasitics_src placement
global_route -start_incremental

# The clock tree is left as the tree stage built it. A trial on run r12's
# route that split slow clock loads and balanced again on extracted delays
# here moved core_clk's registers from 2.90 to 4.05 ns to 3.90 to 4.90 ns,
# since balancing only adds delay, and left hold at ff 0.044 ns short. The
# tree's misses are fixed in the tree stage.

# Repair slew and capacitance with a little to spare, then setup at the slow
# corner and hold at both. The hold margin covers the detours of the changed
# nets' new route.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_iterations 200 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
progress "repaired on the extracted parasitics"

# Repair hold in shift mode. The tester clocks every domain from scan_clk,
# so the crossings' flops and the ports get hold checks that the functional
# mode leaves out.
use_mode shift
read_corner_spefs $route_spef
estimate_changed_nets $nets_before
repair_timing -hold -hold_margin 0.05 -verbose
progress "repaired hold in shift mode"
use_mode func
read_corner_spefs $route_spef
estimate_changed_nets $nets_before

# Legalize the new and resized cells only, with every other cell locked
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
if {[catch {detailed_placement} message]} {
    puts "eco: detailed placement stopped: $::errorInfo"
    error "eco: detailed placement stopped: $message"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, were added or moved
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
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts "eco: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"

# Gcell lines strictly inside the span from low to high
proc lines_inside {lines low high} {
    set inside {}
    set index [lsearch -sorted -integer -bisect $lines $low]
    foreach line [lrange $lines [expr {$index + 1}] end] {
        if {$line >= $high} {
            break
        }
        lappend inside $line
    }
    return $inside
}

# Whether a net's wire has a square end (a point with its own extension)
# on a gcell line over one of the net's pins
proc cut_on_own_pin {net grid_x grid_y} {
    set crossings {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach x [lines_inside $grid_x [$box xMin] [$box xMax]] {
            lappend crossings x $x [$box yMin] [$box yMax]
        }
        foreach y [lines_inside $grid_y [$box yMin] [$box yMax]] {
            lappend crossings y $y [$box xMin] [$box xMax]
        }
    }
    if {![llength $crossings]} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        lassign [$decoder getPoint] x y
        foreach {axis line low high} $crossings {
            if {($axis eq "x" && $x == $line && $y >= $low && $y <= $high)
                    || ($axis eq "y" && $y == $line && $x >= $low && $x <= $high)} {
                return 1
            }
        }
    }
    return 0
}

# Route again every kept net whose wire ends cut on a gcell line over one of
# its own pins. A router worker takes each pin that a cut wire end touches
# inside its box and looks for that pin's access points inside the box only.
# The RESET_B bar of an sdfrbp_2 in R0 or MX runs 55 nm past a gcell line
# wherever the cell starts 10.12 um before one (77 registers on run r12), and
# every access point of the pin lies before the line. A reset wire cut on the
# line over that bar stops the route in the worker beyond it (DRT-1231), on a
# net that the change never touched.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set cut_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [cut_on_own_pin $net $grid_x $grid_y]} {
        odb::dbWire_destroy [$net getWire]
        lappend cut_nets [$net getName]
    }
}
puts "eco: [llength $cut_nets] kept nets cut on a gcell line over their own pins, to route again: [lrange $cut_nets 0 9]"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion.rpt

# Route the change. When a pin has no access point the router stops
# (DRT-1231): the wires of that pin's net are taken off and the route runs
# again, up to four times.
proc route_change {drc_file} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {tee -variable messages [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
            return
        }
        set pins [lsort -unique [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages]]
        set nets {}
        foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
                lappend nets [[$iterm getNet] getName]
            }
        }
        if {![llength $nets]} {
            error "eco: the detailed route stopped: $message"
        }
        puts "eco: no access point on a pin of [join $nets {, }]: their wires are taken off and the route runs again"
    }
    error "eco: the detailed route stopped on pins without an access point five times"
}

route_change $eco_dir/drc.rpt
progress "routed the change"

# Repair the antennas that the new wires show, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    route_change $eco_dir/drc.rpt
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
report_electrical $eco_dir/electrical.txt
report_clock_pin_slew 0.2
report_macro_paths $eco_dir/macro_paths.txt
report_clock_arrivals $eco_dir/clock_arrivals.txt
report_hold_buffers $eco_dir/hold_buffers.txt
report_design_area
use_mode shift
read_corner_spefs $eco_dir/$design
report_slack_table $eco_dir/slack_shift.txt
report_electrical $eco_dir/electrical_shift.txt

progress "timed the change"
