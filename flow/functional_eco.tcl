# Herat-SAR functional change

source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl

set eco_dir $build_dir/functional_eco
set final_dir $build_dir/final
file mkdir $eco_dir

# Load the released layout with its extracted parasitics. The SDC is read
# after them, as the views read it, so that each port budget counts from the
# register that the extracted tree puts nearest the mean arrival.
read_db $final_dir/$design.odb
read_timing_views
# The flow's cells only: without this the repair took a probec_p_8, whose
# met5 pin no supply reaches, and sign-off's grid check failed on it
set_dont_use $dont_use_cells
read_corner_spefs $final_dir/$design
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]
progress "read the released layout and its parasitics"

# Worst slack, total negative slack and failing endpoints of each check at
# each corner, in the functional mode
proc report_corner_slack {file} {
    set out [open $file w]
    puts $out [format "%-6s %-14s %10s %10s %8s" check corner wns_ns tns_ns failing]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0.0 -scenes $corner] {
                set total [expr {$total + [get_property $path slack]}]
                incr failing
            }
            foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -scenes $corner] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $out [format "%-6s %-14s %10.3f %10.3f %8d" $check $corner $worst $total $failing]
        }
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}

# Report the released timing
report_corner_slack $eco_dir/slack_before.txt
progress "timed the released layout"

# List the released layout's pins over 99% of the SDC's slew limit on the
# extraction, on signal nets. The change's routing moves wires that it does
# not change: on run r23's database the net from place19179 to wire31576,
# 573 um long, went from 0.2911 to 0.2926 pF, and wire31576/A from 0.4998 ns
# to 0.5021 ns, over the limit. Macro pins, which the SDC holds to their own
# limit, and clock nets, which the change leaves alone, are not listed. A
# clock net is told by its signal type: 733 of run r23's signal nets are
# driven by a clkbuf that repair chose, wire31576's among them.
set slew_limit 0.5
set_max_transition [expr {0.99 * $slew_limit}] [current_design]
tee -quiet -variable report {report_check_types -max_slew -violators -digits 4}
set_max_transition $slew_limit [current_design]
set slow_pins {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
        continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [regexp {__(dlclkp|sdlclkp)} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lappend slow_pins $name
    puts "functional_eco: released pin $name at $slew ns, within 1% of the slew limit or over it"
}

# Write every instance with its place and signal pins, and every port, for
# the comparison with the patched netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
set dump [open $eco_dir/layout.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set box [$inst getBBox]
    puts $dump "I [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            puts $dump "P [[$iterm getMTerm] getName] [$net getName]"
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $dump "T [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]"
    }
}
close $dump
progress "wrote the layout's instances"

# Compare the layout with the patched netlist by random simulation, register
# by register, and write the cells and pins that the change needs
exec python3 scripts/functional_eco_patch.py \
    --liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    --released $build_dir/synth/$design.v \
    --patched $eco_dir/synth/$design.v \
    --layout $eco_dir/layout.txt \
    --inserted {scan_out*} \
    --out $eco_dir/patch.txt >@ stdout 2>@ stderr
progress "compared the layout with the patched netlist"

# Track the change by an incremental global route
set diodes_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes_before
    }
}
remove_fillers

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
lassign [layout_state] instances_before nets_before

global_route -start_incremental
set new_cells {}
set new_flops {}
set new_nets 0
set rewired [dict create]

# Find a net, or create it
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        incr ::new_nets
    }
    return $net
}

# Connect a pin to a net
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional_eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    return $old
}

# Add the new cells and registers and rewire the changed pins
set patch [open $eco_dir/patch.txt]
set references [dict create]
set old_nets {}
foreach line [split [read $patch] "\n"] {
    set fields [split $line]
    switch -- [lindex $fields 0] {
        flop - cell {
            lassign $fields kind name master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "functional_eco: cannot create $name of $master"
            }
            lappend new_cells $inst
            if {$kind eq "flop"} {
                lappend new_flops $inst
            }
        }
        pin {
            lassign $fields kind name pin net
            attach [$block findInst $name] $pin [net_named $net]
        }
        clock {
            lassign $fields kind name reference
            dict lappend references $name $reference
        }
        rewire {
            lassign $fields kind name pin net
            set inst [$block findInst $name]
            lappend old_nets [attach $inst $pin [net_named $net]]
            dict set rewired [$inst getName] 1
            puts "functional_eco: $name/$pin to $net"
        }
    }
}
close $patch
progress "added [llength $new_cells] cells and $new_nets nets, and rewired [dict size $rewired] instances"

# Remove the driver of a net that has no loads, and then what drove it, but
# never a register, latch, clock gate or macro
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    set removed 0
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {__(s?df|s?dl|sed|edf)} [$master getName]]} {
            return 0
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                return 0
            }
            lappend inputs $other
        }
        puts "functional_eco: removed [$driver getName] ([$master getName])"
        lappend ::removed_cells [$driver getName]
        odb::dbInst_destroy $driver
        incr removed
        foreach input $inputs {
            incr removed [remove_unloaded $input]
        }
    }
    odb::dbNet_destroy $net
    return $removed
}

# Remove the gates that the rewired pins leave without loads
set removed_cells {}
foreach net $old_nets {
    if {$net ne "NULL" && [$block findNet [$net getName]] ne "NULL"} {
        remove_unloaded $net
    }
}
progress "removed [llength $removed_cells] dead cells"

# Place each new cell at the middle of its placed loads, or else of its
# placed drivers, in rounds until every one has a place
proc pin_middle {inst nets direction} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"
                    || ($direction eq "load" && [$iterm isOutputSignal])
                    || ($direction eq "driver" && ![$iterm isOutputSignal])} {
                continue
            }
            set box [$iterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set unplaced $new_cells
for {set round 0} {[llength $unplaced] && $round < 20} {incr round} {
    set left {}
    foreach inst $unplaced {
        set outputs {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                lappend inputs $net
            }
        }
        set point [pin_middle $inst $outputs load]
        if {![llength $point] && $round >= 10} {
            set point [pin_middle $inst $inputs driver]
        }
        if {![llength $point]} {
            lappend left $inst
            continue
        }
        lassign $point x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "functional_eco: no place for [lmap inst $unplaced {$inst getName}]"
}

# Clock each new register from the leaf net of the nearest register on its
# clock, move it beside that register, and stitch it into that register's
# scan chain just ahead of it. Left at the middle of its loads, the core
# domain's stage_aligned stood 300 um from any free core_clk register, and
# its leaf net would have run that far.
set chains_file [open $build_dir/scan/chains.json]
set chains [read $chains_file]
close $chains_file
foreach inst $new_flops {
    set box [$inst getBBox]
    set nearest ""
    foreach name [dict get $references [$inst getName]] {
        set other [$block findInst $name]
        set other_box [$other getBBox]
        set distance [expr {abs([$box xMin] - [$other_box xMin]) + abs([$box yMin] - [$other_box yMin])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $other]
        }
    }
    set reference [lindex $nearest 1]
    $inst setLocation {*}[$reference getLocation]
    attach $inst CLK [[$reference findITerm CLK] getNet]
    attach $inst SCE [[$reference findITerm SCE] getNet]
    attach $inst SCD [[$reference findITerm SCD] getNet]
    attach $reference SCD [[$inst findITerm Q] getNet]
    dict set rewired [$reference getName] 1
    set new_name [string map {\\ {}} [$inst getName]]
    set reference_name [string map {\\ {}} [$reference getName]]
    if {[string first "\"$reference_name\"" $chains] < 0} {
        error "functional_eco: [$reference getName] is in no scan chain"
    }
    set chains [string map [list "\"$reference_name\"" "\"$new_name\", \"$reference_name\""] $chains]
    puts [format "functional_eco: %s clocked and stitched ahead of %s, %.1f um away" [$inst getName] [$reference getName] \
        [ord::dbu_to_microns [lindex $nearest 0]]]
}
set chains_file [open $eco_dir/chains.json w]
puts -nonewline $chains_file $chains
close $chains_file

# Legalize the cells that the released layout lacks, with every other cell
# locked
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::instances_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
# Manhattan length from a point to a point on a box's edge, round the box
# where the first point lies beyond its opposite side
proc around_box {x y px py box} {
    lassign $box left bottom right top
    if {($y <= $bottom && $py >= $top) || ($y >= $top && $py <= $bottom)} {
        return [expr {abs($y - $py) + min(abs($x - $left) + abs($px - $left), abs($x - $right) + abs($px - $right))}]
    }
    if {($x <= $left && $px >= $right) || ($x >= $right && $px <= $left)} {
        return [expr {abs($x - $px) + min(abs($y - $bottom) + abs($py - $bottom), abs($y - $top) + abs($py - $top))}]
    }
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Split the wire to each listed released pin with a buf_12 halfway along it.
# Where the straight middle falls on a macro's keep-out, the buffer goes to
# the point of the keep-out's edge that halves the route round the macro: the
# one slow pin of release 1.1 is the input of a repeater north of rbuf_b2_lo,
# whose buf_12 driver stands south of it and drives 1,118 um round the SRAM.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
    }
}
set slow_repeaters 0
foreach name $slow_pins {
    set iterm [$block findITerm $name]
    set driver [[$iterm getNet] getFirstOutput]
    set box [$driver getBBox]
    set driver_x [expr {[ord::dbu_to_microns [$box xMin]] / 2.0 + [ord::dbu_to_microns [$box xMax]] / 2.0}]
    set driver_y [expr {[ord::dbu_to_microns [$box yMin]] / 2.0 + [ord::dbu_to_microns [$box yMax]] / 2.0}]
    set box [$iterm getBBox]
    set load_x [expr {[ord::dbu_to_microns [$box xMin]] / 2.0 + [ord::dbu_to_microns [$box xMax]] / 2.0}]
    set load_y [expr {[ord::dbu_to_microns [$box yMin]] / 2.0 + [ord::dbu_to_microns [$box yMax]] / 2.0}]
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    set length [expr {abs($driver_x - $load_x) + abs($driver_y - $load_y)}]
    foreach keep $keep_outs {
        lassign $keep left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set best ""
        set middle_x [expr {($left + $right) / 2.0}]
        set middle_y [expr {($bottom + $top) / 2.0}]
        foreach point [list [list $left $middle_y] [list $right $middle_y] [list $middle_x $bottom] [list $middle_x $top]] {
            lassign $point px py
            set to_driver [around_box $driver_x $driver_y $px $py $keep]
            set to_load [around_box $load_x $load_y $px $py $keep]
            if {$best eq "" || max($to_driver, $to_load) < [lindex $best 0]} {
                set best [list [expr {max($to_driver, $to_load)}] $px $py [expr {$to_driver + $to_load}]]
            }
        }
        lassign $best cost x y length
        if {$x == $left} {
            set x [expr {$x - 4.0}]
        } elseif {$x == $right} {
            set x [expr {$x + 4.0}]
        }
        break
    }
    incr slow_repeaters
    insert_buffer -load_pins [get_pins [string map {\\ {}} $name]] -buffer_cell sky130_fd_sc_hd__buf_12 -location [list $x $y] \
        -buffer_name functional_eco_slow_$slow_repeaters -net_name functional_eco_slow_net_$slow_repeaters
    puts [format "functional_eco: %s gets a buf_12 at (%.1f, %.1f), with about %.0f um from %s to the pin" \
        $name $x $y $length [[$driver getInst] getName]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_new_cells
progress "placed the new cells"
# The database with the patch placed, before any repair
write_db $eco_dir/placed.odb

# List the nets that are new, whose pins changed, or that reach a new or
# moved cell
proc changed_nets {} {
    lassign [layout_state] instances nets
    set moved [dict create]
    dict for {name state} $instances {
        if {![dict exists $::instances_before $name] || [dict get $::instances_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    set changed {}
    dict for {name pins} $nets {
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
            lappend changed $name
            continue
        }
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                lappend changed $name
                break
            }
        }
    }
    return $changed
}

# Estimate every net from placement for the repair. A net estimated alone
# after the extraction was read loses its extracted parasitics and gets no
# wire: on release 1.1's database u_tx_sched.out_count[1], which the change
# gives a load 1,376 um from its sdfrbp_1, read no wire capacitance, the
# repair saw no miss there, and the change's extraction read 3.9 ns of slew.
# Estimated before the extraction is read, the net reads 0.287 pF, but the
# repair then stops on EST-0104 (inconsistent parasitics state). The
# released nets are held below, so their estimates only time the repair.
sta::clear_sta
set ::clock_arrival::referenced {}
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_parasitics
estimate_parasitics -placement
puts "functional_eco: every net estimated from placement for the repair"

# Repair slew and capacitance on the changed nets only. Every other net is
# held, and so is every released cell that has no pin on a changed net. The
# released cells on a changed net stay free, because the resizer cannot
# insert a buffer ahead of a held load (RSZ-3006), and any of them that the
# repair resizes gets its released master back, so that no released cell
# moves.
set changed [dict create]
foreach name [changed_nets] {
    dict set changed $name 1
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $instances_before [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
            set free 1
            break
        }
    }
    if {!$free} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# Repair to 20% under the slew limit. The placement estimate gives a short
# net about two thirds of its extracted capacitance: with a margin of 10%
# the patch's a2111oi_2 ahead of an and3_1 read 0.448 ns estimated and 0.510
# ns on the change's extraction.
repair_design -slew_margin 20 -cap_margin 10
foreach object $held {
    $object setDoNotTouch 0
}

# Buffer the loads that lie far from the driver of a changed net that still
# misses slew, once the released cells have their masters back. The repair
# leaves some such nets alone: the inverter that reaches the
# core reset of the other polarity drove loads 1,400 um away at 2.7 ns of
# slew after it. Each net gets a buf_8 at the centre of its loads over reach
# um from the driver, taking those loads, more buf_8 evenly on the line back
# to the driver, each piece within step um, and one beside the driver, so
# that a small driver drives no long wire: with the chain's first buf_8 590
# um away, the inverter still had 0.9 ns of slew.
proc buffer_far_loads {names reach step} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set driver_pin [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {[get_property [get_pins $driver_pin] slew_max] < 0.45} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > [ord::microns_to_dbu $reach]} {
                lappend far [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                incr sum_x $x
                incr sum_y $y
            }
        }
        if {![llength $far]} {
            continue
        }
        set cx [expr {$sum_x / [llength $far]}]
        set cy [expr {$sum_y / [llength $far]}]
        set distance [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
        set pieces [expr {max(1, int(ceil($distance / $step)))}]
        set loads $far
        for {set piece $pieces} {$piece >= 0} {incr piece -1} {
            set fraction [expr {max(double($piece) / $pieces, 10.0 / max($distance, 10.0))}]
            set x [ord::dbu_to_microns [expr {round($dx + ($cx - $dx) * $fraction)}]]
            set y [ord::dbu_to_microns [expr {round($dy + ($cy - $dy) * $fraction)}]]
            set buffer functional_eco_far_[incr count]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [string map {\\ {}} [$net getName]] -load_pins $loads \
                -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
            # The command may append a number to the name: take the new
            # buffer from the driver's net
            set inserted ""
            foreach iterm [$net getITerms] {
                if {[string match "${buffer}*" [[$iterm getInst] getName]]} {
                    set inserted [$iterm getInst]
                }
            }
            if {$inserted eq ""} {
                error "functional_eco: the buffer $buffer is not on [$net getName]"
            }
            set loads [list [string map {\\ {}} [$inserted getName]]/A]
        }
        puts [format "functional_eco: %s: %d loads over %d um from %s, buffered with %d buf_8 over %.0f um" \
            [$net getName] [llength $far] $reach $driver_pin [expr {$pieces + 1}] $distance]
    }
    return $count
}
# Keep a released cell's new size where the larger cell fits in its own
# place, clear of every other released cell: it then neither moves nor moves
# another. Give every other resized released cell its released master back.
# With every resize given back, the drivers that the repair had sized up
# kept 0.93 to 0.97 ns of slew on the change's extraction.
set released_spans [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        dict lappend released_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set kept_sizes 0
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $instances_before $name]} {
        continue
    }
    set master [lindex [dict get $instances_before $name] 0]
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    set box [$inst getBBox]
    set fits 1
    if {[dict exists $released_spans [$box yMin]]} {
        foreach span [dict get $released_spans [$box yMin]] {
            lassign $span low high other
            if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
                set fits 0
                break
            }
        }
    }
    if {$fits && [$box yMax] - [$box yMin] == [[[ord::get_db] findMaster $master] getHeight]} {
        puts "functional_eco: $name takes the repair's [[$inst getMaster] getName] in its own place, in place of $master"
        incr kept_sizes
        continue
    }
    puts "functional_eco: $name keeps its released $master in place of the repair's [[$inst getMaster] getName]"
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend reverted $inst
}
puts "functional_eco: $kept_sizes released cells resized in place"

# A released cell that the repair sized up but that keeps its released master
# drives its net through a buf_8 beside it instead, which takes every load:
# on the change's extraction such drivers, an inv_1 and nor2_1 among them,
# kept 0.6 to 0.96 ns of slew.
set drive_buffers 0
foreach inst $reverted {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm && [[[$other getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
                lappend loads [string map {\\ {}} "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            }
        }
        if {![llength $loads]} {
            continue
        }
        lassign [$inst getLocation] x y
        set buffer functional_eco_drive_[incr drive_buffers]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [string map {\\ {}} [$net getName]] -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer -net_name ${buffer}_net
        puts "functional_eco: [$inst getName] drives its [llength $loads] loads through a buf_8"
    }
}
progress "repaired the changed nets"

set far_buffers [buffer_far_loads [changed_nets] 400 600]
puts "functional_eco: $far_buffers buffers for far loads"

# Legalize the repair's buffers
legalize_new_cells
global_connect
progress "legalized the repair"

# List every cell that the repair added by the first cell ahead of it that
# is not an added buffer, new or released, with its place, and count the
# cells added and the nets changed so far
proc repair_breakdown {file} {
    set block [ord::get_db_block]
    set patch_cells [dict create]
    foreach inst $::new_cells {
        dict set patch_cells [$inst getName] 1
    }
    set out [open $file w]
    set added 0
    set repair 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::instances_before $name] || [[$inst getMaster] getName] in $::physical} {
            continue
        }
        incr added
        if {[dict exists $patch_cells $name]} {
            continue
        }
        incr repair
        # Walk back through added buffers to the first cell that is not one
        set root $inst
        for {set step 0} {$step < 20} {incr step} {
            set input ""
            foreach iterm [$root getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input [$iterm getNet]
                    break
                }
            }
            if {$input eq "" || [$input getFirstOutput] eq "NULL"} {
                break
            }
            set driver [[$input getFirstOutput] getInst]
            set root $driver
            if {[dict exists $::instances_before [$driver getName]] || [dict exists $patch_cells [$driver getName]]} {
                break
            }
        }
        set kind [expr {[dict exists $::instances_before [$root getName]] ? "released" : "new"}]
        set box [$inst getBBox]
        puts $out [format "%-28s %-26s from %-8s %-28s %-26s at (%.0f, %.0f)" $name [[$inst getMaster] getName] $kind \
            [$root getName] [[$root getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
    close $out
    set changed [llength [changed_nets]]
    puts "functional_eco: $added cells added, $repair by the repair, $changed nets changed before routing (list in $file)"
}
repair_breakdown $eco_dir/repair_cells.txt
write_db $eco_dir/repaired.odb
progress "wrote the repaired layout before routing"
# FECO_STOP=repair ends the stage here, to judge the repair before any routing
if {[info exists ::env(FECO_STOP)] && $::env(FECO_STOP) eq "repair"} {
    puts "functional_eco: stopped after the repair (FECO_STOP=repair)"
    exit
}

# Take the wires off every changed net
set rerouted_nets [changed_nets]
foreach name $rerouted_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "functional_eco: [llength $rerouted_nets] nets to route again"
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
        set nets {}
        foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $messages] {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
                lappend nets [[$iterm getNet] getName]
            }
        }
        if {![llength $nets]} {
            error "functional_eco: the detailed route stopped: $message"
        }
        puts "functional_eco: no access point on a pin of [join $nets {, }]: their wires are taken off and the route runs again"
    }
    error "functional_eco: the detailed route stopped on pins without an access point five times"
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
set antenna_nets [check_antennas -report_file $eco_dir/antennas.txt]
puts "functional_eco: $antenna_nets nets over the antenna rules after $rounds repairs"
puts "functional_eco: [drt::detailed_route_num_drvs] detailed-route violations"
if {![design_is_routed -verbose]} {
    error "functional_eco: the design has unrouted nets"
}

# Mend the changed nets that miss a limit on the change's own extraction. The
# placement estimate can still fall short where the router detours: on run
# r23's database with the two buf_12 in place, the patch's nand4_1 ahead of a
# nor4_4 read 0.504 ns of slew after routing, where the repair had seen less
# than 0.4. Each new cell that drives such a pin takes the next larger size
# of its function, the new cells are legalized again with every released
# cell locked, the nets of the cells that changed are routed again, and the
# extraction is made again; up to two rounds. A released driver is not
# resized here, and its miss stays in the count below. Each extraction runs
# in a session of its own (flow/functional_eco_misses.tcl), since
# extract_parasitics drops the router's wire patches from this session's
# database.
proc changed_pin_misses {nets round} {
    global eco_dir design
    set block [ord::get_db_block]
    set changed_pins [dict create]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set changed_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $iterm
        }
    }
    # Extract in a session of its own, from the database as routed
    set database $eco_dir/mend_round$round.odb
    write_db $database
    exec env MEND_DB=$database MEND_PREFIX=$eco_dir/mend_round$round MEND_OUT=$eco_dir/mend_round$round.txt \
        openroad -no_splash -no_init -exit flow/functional_eco_misses.tcl >@ stdout 2>@ stderr
    set misses {}
    set in [open $eco_dir/mend_round$round.txt]
    while {[gets $in line] >= 0} {
        set pin [lindex $line 0]
        if {[dict exists $changed_pins $pin]} {
            lappend misses [dict get $changed_pins $pin]
        }
    }
    close $in
    return $misses
}

proc next_size {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} {
        return NULL
    }
    foreach larger {2 3 4 6 8 12 16} {
        if {$larger > $size} {
            set candidate [[ord::get_db] findMaster ${base}_$larger]
            if {$candidate ne "NULL"} {
                return $candidate
            }
        }
    }
    return NULL
}

set mended_cells 0
for {set mend_round 1} {$mend_round <= 2} {incr mend_round} {
    set resized [dict create]
    foreach iterm [changed_pin_misses $rerouted_nets $mend_round] {
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $instances_before [$inst getName]] || [dict exists $resized [$inst getName]]} {
            continue
        }
        set larger [next_size [$inst getMaster]]
        if {$larger eq "NULL"} {
            continue
        }
        puts "functional_eco: mend round $mend_round: [$inst getName] ([[$inst getMaster] getName]) drives\
            [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] over its limit, and takes [$larger getName]"
        dict set resized [$inst getName] $inst
    }
    if {![dict size $resized]} {
        break
    }
    lassign [layout_state] instances_mend
    global_route -start_incremental
    dict for {name inst} $resized {
        $inst swapMaster [next_size [$inst getMaster]]
    }
    incr mended_cells [dict size $resized]
    legalize_new_cells
    global_connect
    # Route again the nets of every cell that the round resized or moved
    set mend_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $instances_mend $name] && [dict get $instances_mend $name] eq
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $mend_nets} {
                lappend mend_nets [$net getName]
            }
        }
    }
    puts "functional_eco: mend round $mend_round routes [llength $mend_nets] nets again"
    foreach name $mend_nets {
        if {$name ni $rerouted_nets} {
            lappend rerouted_nets $name
        }
    }
    foreach name $mend_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion_mend.rpt
    route_change $eco_dir/drc.rpt
    while {[check_antennas] && $rounds < 6} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
        route_change $eco_dir/drc.rpt
        incr rounds
    }
    set antenna_nets [check_antennas -report_file $eco_dir/antennas.txt]
    puts "functional_eco: mend round $mend_round resized [dict size $resized] new cells; $antenna_nets nets over the antenna rules,\
        [drt::detailed_route_num_drvs] detailed-route violations"
    if {![design_is_routed -verbose]} {
        error "functional_eco: the design has unrouted nets after mend round $mend_round"
    }
    progress "mend round $mend_round"
}
puts "functional_eco: $mended_cells new cells resized on the extraction"

# Fill the empty sites again, without decap, as the finish stage does
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supplies
progress "filled the empty sites"

# Write the layout and the netlist without fill and taps
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells $physical $eco_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $eco_dir/${design}_power.v
progress "wrote the database, DEF and netlists"

# Stream the GDS with KLayout, merging the cell and SRAM layouts. The
# technology file names its LEFs relative to the DEF's folder, or the vias
# are lost.
set klayout_tech $eco_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sky130hd.lyt \
    --output $klayout_tech \
    --lef-files $tech_lef $cell_lef {*}[lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}] \
    --reference-dir $eco_dir
set layouts [list $platform_dir/gds/sky130_fd_sc_hd.gds {*}[lmap master $sram_masters {string cat $sram_dir/gds/$master.gds}]]
exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$eco_dir/$design.def \
    -rd in_files=[join $layouts] \
    -rd seal_file= \
    -rd out_file=$eco_dir/$design.gds \
    -rd tech_file=$klayout_tech \
    -rd layer_map=$::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
progress "wrote $eco_dir/$design.gds"

# Time the change on fresh extraction
extract_corners $eco_dir/$design
read_corner_spefs $eco_dir/$design
report_corner_slack $eco_dir/slack_after.txt
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
set out [open $eco_dir/electrical_after.txt w]
puts $out $violators
close $out
progress "timed the change"

# Count the slew and capacitance misses on the changed nets
set changed_pins [dict create]
foreach name $rerouted_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set changed_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
    }
}
set changed_misses 0
foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && [dict exists $changed_pins $pin]} {
        puts "functional_eco: a changed net misses its limit: $line"
        incr changed_misses
    }
}
puts "functional_eco: $changed_misses slew, capacitance or fanout misses on the changed nets"

# Count the change
set diodes 0
set added 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
    } elseif {![dict exists $instances_before [$inst getName]] && $master ni $physical} {
        incr added
    }
}
set summary [open $eco_dir/summary.txt w]
puts $summary "cells added       $added"
puts $summary "diodes added      [expr {$diodes - $diodes_before}]"
puts $summary "cells removed     [llength $removed_cells]"
puts $summary "cells changed     [dict size $rewired]"
puts $summary "cells mended      $mended_cells"
puts $summary "nets rerouted     [llength $rerouted_nets]"
puts $summary "antenna rounds    $rounds"
puts $summary "antenna nets      $antenna_nets"
puts $summary "changed net misses $changed_misses"
close $summary
set in [open $eco_dir/summary.txt]
puts [read $in]
close $in

# Write the frozen exceptions for sign-off: the new registers, which join the
# clock tree, and the released cells that the change left without loads
set names [lsort [concat [lmap inst $new_flops {$inst getName}] $removed_cells]]
set out [open $eco_dir/frozen_except.toml w]
puts $out "\[frozen\]"
puts $out "except = \[[join [lmap name $names {string cat \" [string map {\\ {}} $name] \"}] {, }]\]"
close $out
progress "wrote the frozen exceptions of [llength $names] cells"
