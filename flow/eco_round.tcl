# Herat-SAR engineering change, one round

lassign [layout_state] instances_before nets_before

# Track the change by an incremental global route. Every net that the edits
# leave alone keeps its extracted parasitics, and the nets that they make or
# edit are estimated from placement.
global_route -start_incremental

# Bring the rx_clk port registers to their domain's mean on the first round
if {$round == 1} {
    balance_subtree_mean rx_clk rx_clk_ungated_buffer cg_rx_fifo_u_gate_buffer 0.15
}
# Split the slow clock nets in the third round instead of repeating them, so
# that the arrivals that the second round's extraction measured keep their
# levels
add_repeaters 0.45 0.19 250 600 900 [expr {$round == 3}]

# Balance core_clk in the first two rounds, to 4.0 ns of insertion delay less
# 0.1 ns and a window of 0.6 ns without derates where the regions allow it,
# since the second round's clock edits move leaves too. The third round only
# mends what the second left, so that the arrivals that its extraction
# measured stay where they are, and sheds delay buffers ahead of the
# unscheduled pins that arrive after the specification's 4.0 ns of insertion
# delay less 0.03 ns, derated.
estimate_edits
set schedule [read_skew_schedule signoff/skew_schedule.csv]
if {$round < 3} {
    set core_roots {}
    foreach inst [$block getInsts] {
        if {[regexp {^(cg_\w+_u_gate_buffer|core_clk_ungated_buffer)(_region_\d+)?$} [$inst getName]]} {
            lappend core_roots $inst
        }
    }
    balance_on_extraction core_clk $core_roots [expr {4.0 * 1.05 - 0.1}] 0.15 [expr {0.6 * 1.05}] $schedule estimate_edits
    restore_schedule core_clk $schedule 1.05 0.1 estimate_edits
} else {
    shed_late_pins core_clk $schedule $insertion_target [expr {(4.0 - 0.6) * 1.05}] estimate_edits
}

# Estimate the nets that the edits made from placement before the repairs,
# which otherwise size their buffers for nets without wire. In a trial on
# run r13's route without this, the slew repair left a buffer driving 0.19 pF
# against its limit of 0.081 pF, and a scan enable tree buffer saw 3.5 ns of
# slew.
estimate_edits

# Keep the repairs off the clock trees. In a trial on run r13's route the
# slew repair put a buf_16 on a leaf net of cg_rx, which delayed its
# registers by 0.35 ns.
set_dont_touch [get_nets [clock_network_nets]]

# Repair slew and capacitance with a little to spare on the extraction, then
# setup at the slow corner and hold at both, with the nets that the change
# made or edited estimated from placement. Without a source for those the
# repairs timed new nets without wire: in a trial on run r12's route, setup
# fell from +0.417 ns to -0.375 ns once the change was routed and extracted.
# The hold margin covers the detours of the changed nets' new route.
repair_design -slew_margin 10 -cap_margin 10
estimate_changed_nets $nets_before
# The third round repairs setup with a margin of 0.05 ns: on run r17 the
# second round's repair found no setup miss with its edits estimated, and
# its routed extraction read -0.033 ns at a ctx_lo write.
# It keeps the buffers in place: in the first start of run r18 its setup
# repair stopped on GRT-0703 at its first move, a pin that the incremental
# global route's segments did not reach, where removing a buffer merges two
# routed nets.
set setup_margin [expr {$round == 3 ? {-setup_margin 0.05 -skip_buffer_removal} : {}}]
if {[catch {repair_timing -setup {*}$setup_margin -repair_tns 100 -max_iterations 200 -verbose} message]} {
    if {$round < 3} {
        error $message
    }
    puts "eco: round $round: the setup repair stopped, and the round goes on without it: $message"
}
repair_timing -hold -hold_margin 0.05 -verbose
progress "round $round: repaired on the extracted parasitics"

# Repair hold in shift mode. The tester clocks every domain from scan_clk,
# so the crossings' flops and the ports get hold checks that the functional
# mode leaves out.
use_mode shift
read_corner_spefs $spef_prefix
estimate_changed_nets $nets_before
repair_timing -hold -hold_margin 0.05 -verbose
progress "round $round: repaired hold in shift mode"
use_mode func
read_corner_spefs $spef_prefix
estimate_changed_nets $nets_before
unset_dont_touch [get_nets [clock_network_nets]]

# Legalize the new, resized and moved cells only, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $instances_before $name]
            && [dict get $instances_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_off_macros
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
puts "eco: round $round: [dict size $moved] cells new, resized or moved; $rerouted nets to route again"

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

route_change $eco_dir/drc.rpt
progress "round $round: routed the change"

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
set slew_misses [report_electrical $eco_dir/electrical.txt]
set clock_misses [report_clock_pin_slew 0.2]
set setup_slack [worst_slack_of max]
set hold_slack [worst_slack_of min]
set clock_latest [latest_arrival core_clk]
report_macro_paths $eco_dir/macro_paths.txt
report_clock_arrivals $eco_dir/clock_arrivals.txt
report_hold_buffers $eco_dir/hold_buffers.txt
report_design_area
use_mode shift
read_corner_spefs $eco_dir/$design
report_slack_table $eco_dir/slack_shift.txt
incr slew_misses [report_electrical $eco_dir/electrical_shift.txt]
set hold_slack [expr {min($hold_slack, [worst_slack_of min])}]
use_mode func
read_corner_spefs $eco_dir/$design

progress "round $round: timed the change"
