# Herat-SAR clock tree

source flow/common.tcl
source flow/backend.tcl
load_stage scan
free_scan_enable
set_dont_use $dont_use_cells
file mkdir $build_dir/cts

set block [ord::get_db_block]
set row_height 2.72

# Move a cell, for detailed placement to legalize
proc lower_left {inst x y} {
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

# Put each domain's clock mux just inside the core at its clock pin, sized
# up from the RTL's mux2_1, which is slow to drive the tree
set muxes {}
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
foreach clock {core_clk rx_clk tx_clk reg_clk} {
    set pin [[$block findBTerm $clock] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set x [expr {min(max($pin_x, $core_left), $core_right - 20.0)}]
    set y [expr {min(max($pin_y, $core_bottom), $core_top - $row_height)}]
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set mux [$iterm getInst]
        if {[[$mux getMaster] getName] ne "sky130_fd_sc_hd__mux2_1"} {
            error "$clock drives [$mux getName], not a clock mux"
        }
        $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_4]
        lower_left $mux $x $y
        lappend muxes $mux
        puts [format "cts: %-24s at (%.2f, %.2f)" [$mux getName] $x $y]
    }
}

# Put the six root gates of core_clk in two rows at the middle of the central
# band, where the logic that they clock lies, so that each subtree spans half
# the band at most. The trunk from the mux to them is the only ungated wire
# that toggles while they are closed.
set core_mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {$core_bottom + $row_height * round(($core_top - $core_bottom) / 2 / $row_height)}]
set root_gates {}
foreach iterm [[[$core_mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
        lappend root_gates $inst
    }
}
if {[llength $root_gates] != 6} {
    error "core_clk drives [llength $root_gates] root gates, not six"
}
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
    set x [expr {$centre_x + (($index % 3) - 1) * ($width + 1.38)}]
    set y [expr {$centre_y + ($index / 3) * $row_height}]
    lower_left $gate $x $y
    puts [format "cts: %-24s at (%.2f, %.2f)" [$gate getName] $x $y]
    incr index
}

# Move the ungated sinks of core_clk behind a buffer beside the root gates,
# so that the trunk ends at one point and the ungated registers get a tree
# of their own from there
set free_net [[$core_mux findITerm X] getNet]
set ungated_net [odb::dbNet_create $block core_clk_ungated]
foreach iterm [$free_net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ni $root_gates} {
        $iterm disconnect
        $iterm connect $ungated_net
    }
}
set ungated_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] core_clk_ungated_buffer]
[$ungated_buffer findITerm A] connect $free_net
[$ungated_buffer findITerm X] connect $ungated_net
lower_left $ungated_buffer $centre_x [expr {$centre_y + 2 * $row_height}]

# Put a clkbuf_16 beside a cell's output and move the output's loads behind
# it. The tree builder puts the root of each net's tree at its sinks, so
# that the driver alone drives the wire there: the mux drove 1,060 um to the
# root gates (1.1 ns at the mux) and a root gate up to 500 um to its subtree.
proc add_drive_buffer {inst pin name} {
    set block [ord::get_db_block]
    set net [[$inst findITerm $pin] getNet]
    set driven [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $driven
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    set box [$inst getBBox]
    lower_left $buffer [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + $::row_height}]
    return $buffer
}
set drive_buffers [list [add_drive_buffer $core_mux X core_clk_mux_buffer]]
foreach gate $root_gates {
    lappend drive_buffers [add_drive_buffer $gate GCLK [string map {. _} [$gate getName]]_buffer]
}

# The other domains' muxes get a drive buffer too: in run r09 the reg_clk
# mux drove the wire to its tree's root alone, with 0.95 ns of slew at the
# root at the slow corner and up to 467 ps at reg_clk's clock pins at the
# typical one
set domain_buffers {}
foreach mux $muxes {
    if {$mux ne $core_mux} {
        set clock [[[$mux findITerm A0] getNet] getName]
        lappend domain_buffers [add_drive_buffer $mux X ${clock}_mux_buffer]
    }
}
global_connect
detailed_placement

# Hold the muxes, root gates and the buffers beside them where they are,
# since the tree builder would otherwise move them towards their sinks
foreach inst [concat $muxes $root_gates [list $ungated_buffer] $drive_buffers $domain_buffers] {
    $inst setPlacementStatus FIRM
}

# Build a tree for each net below the trunk: each root gate's buffered
# output, the ungated net and the other domains' buffered mux outputs. The trunk from
# the core_clk mux to the root gates is the mux's buffer and its wire alone:
# left to the tree builder it got two more levels at the middle of the band
# (0.58 ns) and delay buffers to balance the subtrees (4.88 ns of insertion
# delay in run r08). Every SRAM clock pin sits on its root gate's subtree.
# Dummy loads are left out, because the tree builder finds no layout for the
# inverter that it picks from the two corners.
set clock_nets [list [$block findNet core_clk_ungated]]
foreach buffer [lrange $drive_buffers 1 end] {
    lappend clock_nets [[$buffer findITerm X] getNet]
}
foreach buffer $domain_buffers {
    lappend clock_nets [[$buffer findITerm X] getNet]
}
clock_tree_synthesis \
    -clk_nets [lmap net $clock_nets {$net getName}] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets
progress "built the clock trees"

# Legalize the tree buffers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# Split the clock nets whose sinks lie over 300 um apart, a buffer for each
# 150 um square, before the balancing measures the tree
source flow/balance.tcl
split_long_clock_nets {core_clk rx_clk tx_clk reg_clk} 300 150
detailed_placement
global_connect

# Balance the subtrees of core_clk, which the tree builder builds apart: a
# subtree whose latest sink is more than a quarter of the skew target
# earlier than the domain's latest gets a delay buffer between its gate and
# the gate's drive buffer, and then every net that drives sinks whose
# earliest is more than the window earlier gets one at its driver. Each step
# is timed again before the next. Clock pins in the skew schedule are held
# at their offsets instead. Port registers that arrive more than 0.1 ns
# before the mean are delayed last: on run r09 the dsp_in capture registers,
# held only to within 0.15 ns below the mean on late arrivals, missed setup
# by 0.19 ns at sign-off, where their early arrival counts. With no lead at
# all, a trial on run r09's placement delayed registers just under the mean
# to 0.4 ns above it, beyond the latest arrival.
set_propagated_clock [all_clocks]
set schedule [read_skew_schedule signoff/skew_schedule.csv]
balance_clock core_clk [concat [lrange $drive_buffers 1 end] [list [$block findInst core_clk_ungated_buffer]]] 0.55 $schedule
foreach clock {core_clk rx_clk tx_clk reg_clk} {
    balance_port_registers $clock 0.1 $schedule
}
detailed_placement
global_connect

# Report the tree before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $build_dir/cts/clock_arrivals_tree.txt

# Read the constraints again with the tree built, so that port delays count
# from the mean register arrival. The flow keeps scan_en free.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_slack_table $build_dir/cts/slack_tree.txt

# Repair setup at the slow corner, then hold at both corners with a margin
# that covers the step from estimated to extracted parasitics
repair_timing -setup -repair_tns 100 -verbose
progress "repaired setup"
repair_timing -hold -hold_margin 0.1 -verbose
progress "repaired hold"

# Legalize the repair
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_stitched_constraints

# Report the repaired tree and timing
estimate_parasitics -placement
report_clock_arrivals $build_dir/cts/clock_arrivals.txt
report_slack_table $build_dir/cts/slack.txt
report_hold_buffers $build_dir/cts/hold_buffers.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 -scenes [lindex $corners 0] \
    > $build_dir/cts/worst_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 -scenes [lindex $corners 1] \
    > $build_dir/cts/worst_hold_paths.txt
report_design_area

write_db $build_dir/cts/$design.odb
progress "wrote $build_dir/cts/$design.odb"
