# Herat-SAR clock slew mend on the routed layout

source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl

# Load the engineering change stage's result with its extraction
set mend_dir $build_dir/mend
file mkdir $mend_dir
set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
free_scan_enable
read_corner_spefs $build_dir/eco/$design
set block [ord::get_db_block]
progress "read the engineering change stage's layout and extraction"

# Clock pins over 0.19 ns at ss, the engineering change stage's own limit,
# by net. Sign-off holds clock pins to 150 ps at tt, and on run r26 two
# reg_clk leaf nets, each a clkbuf_16 driving one register 590 um away, kept
# 0.28 ns at ss (185 ps at tt) after the stage's third round had split them.
set_case_analysis 0 [get_ports scan_en]
set slow [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && [string is double $slew] && $slew > 0.19} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow [[$iterm getNet] getName] $iterm
        puts [format "mend: %s at %.3f ns" [get_full_name $pin] $slew]
    }
}
unset_case_analysis [get_ports scan_en]

# Centre of some pins in microns
proc pins_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
}

# Record each instance's master and place, and each net's pins
proc layout_state {} {
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return [list $instances $nets]
}
lassign [layout_state] instances_before nets_before

# Put a clkbuf_8 halfway between each slow net's driver and its slow loads
global_route -start_incremental
set added 0
dict for {name iterms} $slow {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "mend: clock net $name has no driver"
    }
    lassign [pins_centre [list $driver]] driver_x driver_y
    lassign [pins_centre $iterms] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    incr added
    insert_buffer -load_pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_8 -location [list $x $y] -buffer_name mend_clock_$added \
        -net_name mend_clock_net_$added
    puts [format "mend: mend_clock_%d on %s at (%.1f, %.1f), %d loads, %.0f um from the driver" $added $name $x $y \
        [llength $iterms] [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
}
if {!$added} {
    puts "mend: no clock pin over 0.19 ns"
}

# Legalize the new cells only, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_off_macros
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route again only the nets whose pins changed
lassign [layout_state] instances_after nets_after
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}
puts "mend: $added buffers added, [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $mend_dir/congestion.rpt
detailed_route -output_drc $mend_dir/drc.rpt -verbose 1

# Repair the antennas that the new wires show, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
    detailed_route -output_drc $mend_dir/drc.rpt -verbose 1
    incr rounds
}
check_antennas -report_file $mend_dir/antennas.txt
if {![design_is_routed]} {
    error "mend: the design has unrouted nets"
}
if {[drt::detailed_route_num_drvs] != 0} {
    error "mend: [drt::detailed_route_num_drvs] detailed-route violations"
}
progress "routed the change"

# Save before extracting, which drops the router's patches from the database
write_db $mend_dir/$design.odb
progress "wrote $mend_dir/$design.odb"

# Time the result on fresh extraction
extract_corners $mend_dir/$design
read_corner_spefs $mend_dir/$design
set_case_analysis 0 [get_ports scan_en]
report_slack_table $mend_dir/slack.txt
report_clock_arrivals $mend_dir/clock_arrivals.txt
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $mend_dir/electrical.txt
set slowest 0.0
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && [string is double $slew]} {
        set slowest [expr {max($slowest, $slew)}]
        if {$slew > 0.19} {
            incr over
        }
    }
}
puts [format "mend: %d clock pins over 0.19 ns after the mend, slowest %.3f ns" $over $slowest]
progress "timed the change"
