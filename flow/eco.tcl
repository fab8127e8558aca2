# Herat-SAR engineering change on the routed database

source flow/common.tcl
source flow/backend.tcl
source flow/macro_paths.tcl
source flow/extract.tcl
source flow/modes.tcl
source flow/balance.tcl
source flow/eco_clock.tcl

set_thread_count 12

# Each round runs in a session of its own, from the database that the round
# before wrote, which is kept as the round's input. In one session for all
# rounds the stage stopped in four of nine starts: twice on a Tcl error that
# named a variable set a line before, and once on a segmentation fault in
# repair_design, each after a round that had destroyed delay buffers in the
# database behind the resizer's back.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_dir $build_dir/eco
file mkdir $eco_dir
set ::clock_tree_built 1
if {$round == 1} {
    load_stage route
} else {
    file copy -force $eco_dir/$design.odb $eco_dir/round${round}_input.odb
    load_stage eco $eco_dir/round${round}_input.odb
}
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
free_scan_enable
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
    return [dict get $counts "max slew"]
}

# The worst setup (max) or hold (min) slack over the loaded corners
proc worst_slack_of {kind} {
    tee -quiet -variable report [list report_worst_slack -$kind -digits 3]
    set numbers [regexp -all -inline {\-?[0-9]+\.[0-9]+} $report]
    if {![llength $numbers]} {
        error "eco: cannot read the worst slack from '$report'"
    }
    return [tcl::mathfunc::min {*}$numbers]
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

# The detailed route stage extracted both corners after saving, and each
# round extracts its result
set route_spef $build_dir/route/$design
set spef_prefix [expr {$round == 1 ? $route_spef : "$eco_dir/$design"}]
read_corner_spefs $spef_prefix
progress "read the parasitics of the round's input"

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

# Estimate the nets that the round has changed so far
proc estimate_edits {} {
    estimate_changed_nets $::nets_before
}

# Report the route as it stands, in both modes
if {$round == 1} {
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
}

# Add repeaters on the extracted route. The resizer's repair finds the slew
# misses on the extraction but buffers a net by its own wire estimate, which
# sees no need on a long net that the router took on thin layers, and it
# leaves clock nets alone. On run r13's route 114 of 329 pins stayed over
# after its repair, 68 of them on clock nets (the trunk from the core_clk mux
# to the root gates among them) and the other 46 on nets of the resizer's own
# buffers, most of them long two-pin nets.
#
# Each net with a slow input pin gets a buffer on the line from its driver to
# the slow pins' centroid, reach um before them and at least halfway, and
# more buffers span um apart towards the driver. A clock net longer than
# clock_span gets as few buffers as keep each piece within it, evenly apart,
# since each one delays every sink below it. On a clock net the buffer
# takes every sink that lies near the slow ones, so that a leaf's registers
# stay together, and where that is every sink of the net, the driver is
# moved or copied instead when the estimate finds that faster. A clock pin counts as slow from clock_limit, since sign-off
# holds clock pins to 150 ps at the typical corner, about 0.22 ns at the slow
# one.
proc pin_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc add_repeaters {signal_limit clock_limit reach span clock_span {split_clocks 0}} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports scan_en]
    set clock_nets [dict create]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set clock_nets [[[sta::sta_to_db_pin $pin] getNet] getName] 1
        }
    }
    # Slow pins by net
    set slow [dict create]
    tee -quiet -variable report {report_check_types -max_slew -violators -digits 3}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew]} {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && $slew > $signal_limit} {
                dict lappend slow [[$iterm getNet] getName] $iterm
            }
        }
    }
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && [string is double $slew] && $slew > $clock_limit} {
                set iterm [sta::sta_to_db_pin $pin]
                dict lappend slow [[$iterm getNet] getName] $iterm
            }
        }
    }
    set added 0
    set mended 0
    set skipped {}
    dict for {name iterms} $slow {
        set net [$block findNet $name]
        set iterms [lsort -unique $iterms]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend skipped $name
            continue
        }
        set is_clock [expr {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $name]}]
        lassign [pin_centre [list $driver]] driver_x driver_y
        lassign [pin_centre $iterms] centre_x centre_y
        if {$is_clock} {
            # Every sink of the net within reach of the slow pins' centroid
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                lassign [pin_centre [list $iterm]] x y
                if {abs($x - $centre_x) + abs($y - $centre_y) <= [ord::microns_to_dbu $reach]} {
                    lappend loads $iterm
                }
            }
            set loads [lsort -unique [concat $loads $iterms]]
            lassign [pin_centre $loads] centre_x centre_y
            set master sky130_fd_sc_hd__clkbuf_16
        } else {
            set loads $iterms
            set master sky130_fd_sc_hd__buf_16
        }
        set distance [ord::dbu_to_microns [expr {round(abs($centre_x - $driver_x) + abs($centre_y - $driver_y))}]]
        set load_count [expr {[llength [$net getITerms]] - 1}]
        set fraction [expr {$distance > 0 ? max(0.5, 1.0 - $reach / $distance) : 1.0}]
        if {$is_clock && $distance > $clock_span} {
            set fraction [expr {1.0 - 1.0 / ceil($distance / $clock_span)}]
        }

        # Split a slow clock net with a copy of its driver, which adds no level
        if {$is_clock && $split_clocks} {
            puts "eco: $name (clock, $load_count loads, [format %.0f $distance] um): [split_clock_net $net]"
            incr mended
            continue
        }

        # Move or copy the driver of a clock net whose every load is slow
        if {$is_clock && $load_count >= 2 && [llength $loads] == $load_count} {
            set line [mend_clock_net $net [expr {$driver_x + ($centre_x - $driver_x) * $fraction}] \
                [expr {$driver_y + ($centre_y - $driver_y) * $fraction}]]
            if {$line ne ""} {
                puts "eco: $name (clock, $load_count loads, [format %.0f $distance] um): $line"
                incr mended
                continue
            }
        }
        if {$distance < 60.0 && [llength $loads] == [llength [$net getITerms]] - 1} {
            # The driver stands among its loads: a buffer gets the strongest
            # drive of its kind, and any other driver is left as it is
            set inst [$driver getInst]
            set old [[$inst getMaster] getName]
            if {$old ne $master && [regexp {__(clk)?buf_[0-9]+$} $old]} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                puts "eco: $name: driver [$inst getName] resized from $old to $master, [llength $loads] loads among it"
            } else {
                lappend skipped "$name (driver $old among its [llength $loads] loads)"
            }
            continue
        }
        set x [ord::dbu_to_microns [expr {round($driver_x + ($centre_x - $driver_x) * $fraction)}]]
        set y [ord::dbu_to_microns [expr {round($driver_y + ($centre_y - $driver_y) * $fraction)}]]
        incr added
        insert_buffer -load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
            -buffer_cell $master -location [list $x $y] -buffer_name eco_repeater_$added -net_name eco_repeater_net_$added

        # Chain more repeaters back towards the driver while the wire ahead of
        # the last one is longer than span, or clock_span on a clock net, where
        # they stand evenly apart
        set repeater [[[lindex $loads 0] getNet] getFirstOutput]
        set chained 0
        while {$repeater ne "NULL"} {
            set input [[$repeater getInst] findITerm A]
            lassign [pin_centre [list $input]] input_x input_y
            set ahead [ord::dbu_to_microns [expr {round(abs($input_x - $driver_x) + abs($input_y - $driver_y))}]]
            set step [expr {$is_clock ? $clock_span : $span}]
            if {$ahead <= $step * 1.01} {
                break
            }
            set fraction [expr {$is_clock ? 1.0 - 1.0 / ceil($ahead / $clock_span) : 1.0 - $span / $ahead}]
            set x [ord::dbu_to_microns [expr {round($driver_x + ($input_x - $driver_x) * $fraction)}]]
            set y [ord::dbu_to_microns [expr {round($driver_y + ($input_y - $driver_y) * $fraction)}]]
            incr chained
            insert_buffer -load_pins [get_pins "[[$repeater getInst] getName]/A"] -buffer_cell $master -location [list $x $y] \
                -buffer_name eco_repeater_${added}_$chained -net_name eco_repeater_net_${added}_$chained
            set repeater [[$input getNet] getFirstOutput]
        }
        puts [format "eco: repeater %d on %s%s: %d of %d loads, %.0f um from the driver, %d more towards the driver" \
            $added $name [expr {$is_clock ? " (clock)" : ""}] [llength $loads] $load_count $distance $chained]
    }
    foreach name $skipped {
        puts "eco: no repeater on $name"
    }
    unset_case_analysis [get_ports scan_en]
    puts "eco: $added repeaters on [dict size $slow] nets with slow pins, $mended clock nets mended by their drivers"
    return $added
}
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
    set decoder $::wire_decoder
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
# Route the change. When a pin has no access point the router stops
# (DRT-1231): the wires of that pin's net are taken off and the route runs
# again, up to four times.
proc route_change {drc_file} {
    set block [ord::get_db_block]
    set routed_again 0
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {tee -variable messages [list detailed_route -output_drc $drc_file -verbose 1]} message]} {
            return
        }

        # Route every net globally again where the guides left congestion.
        # On run r21 the diodes of the first round's antenna repair left guides
        # that the detailed router refused (DRT-0352).
        if {[string match "*DRT-0352*" $message] && !$routed_again} {
            set routed_again 1
            puts "eco: the guides are congested after the change, and every net is routed globally again"
            global_route -congestion_iterations 50 -allow_congestion
            continue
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

set wire_decoder [odb::dbWireDecoder]

# Change, route and extract in rounds. The first round moves the rx_clk port
# subtree, adds repeaters, balances core_clk and repairs, and a second round adds repeaters,
# balances and repairs again on the first round's extraction when a hold, setup, slew or
# clock-pin slew miss is left. A third round, when such a miss is still left,
# adds repeaters, sheds delay buffers ahead of late unscheduled pins and
# repairs with a setup margin, but leaves the core_clk region balance alone.
# In a trial on run r13's route the first round left nine hold misses at ff
# of up to 0.036 ns, on registers whose clock the change had moved. On run
# r17 the second round's balancing moved the context loop's clocks, and its
# extraction read setup -0.033 ns at a ctx_lo write and six slow pins, with
# core_clk skew and insertion inside their limits.
# The specification's 4.0 ns of core_clk insertion delay, derated as the
# stage's timing is, less 0.03 ns
set insertion_target [expr {4.0 * 1.05 - 0.03}]
if {$round > 1} {
    set previous [expr {$round - 1}]
    foreach name {slack slack_shift electrical electrical_shift clock_arrivals hold_buffers macro_paths antennas} {
        file rename -force $eco_dir/$name.txt $eco_dir/${name}_round$previous.txt
    }
    file rename -force $eco_dir/drc.rpt $eco_dir/drc_round$previous.rpt
}
if {[catch {source flow/eco_round.tcl} message]} {
    puts "eco: round $round stopped: $::errorInfo"
    error "eco: round $round stopped: $message"
}
puts [format "eco: round %d: setup %.3f ns, hold %.3f ns, %d slew misses, %d clock pins over 0.2 ns, core_clk latest pin %.3f ns (derated)" \
    $round $setup_slack $hold_slack $slew_misses $clock_misses $clock_latest]

# Ask for another round while a miss is left, up to three
set status [open $eco_dir/round_status w]
if {$round < 3 && ($setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $clock_misses > 0)} {
    puts $status again
} else {
    puts $status done
}
close $status
