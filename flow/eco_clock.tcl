# Herat-SAR clock edits for the engineering change

# Bring the ungated rx_clk subtree, which holds the link's port registers, to
# the mean of the domain. The tree stage balances a subtree on its latest
# sink: on run r13 the ungated subtree's latest register was within a
# quarter of the window of the FIFO subtree's, so it got no delay, while its
# mean lay 0.49 ns before the FIFO's and 14 of the 87 port registers stood
# more than 0.5 ns before the domain's mean at sign-off.
proc balance_subtree_mean {clock early_root late_root lead} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports scan_en]
    set ::balance_estimate none
    set ::balance_prefix eco_port_delay
    set roots [list $early_root $late_root]
    for {set step 0} {$step < 6} {incr step} {
        set groups [dict create $early_root {} $late_root {}]
        dict for {pin arrival} [clock_sink_latencies $clock] {
            set root [clock_subtree_root $pin $roots]
            if {$root ne ""} {
                dict lappend groups $root $arrival
            }
        }
        set early_mean [mean_of [dict get $groups $early_root]]
        set late_mean [mean_of [dict get $groups $late_root]]
        puts [format "eco: %s subtree %s mean %.3f ns (%d sinks), %s mean %.3f ns (%d sinks)" $clock \
            $early_root $early_mean [llength [dict get $groups $early_root]] \
            $late_root $late_mean [llength [dict get $groups $late_root]]]
        if {$early_mean >= $late_mean - $lead} {
            break
        }
        delay_pin [[$block findInst $early_root] findITerm A] sky130_fd_sc_hd__clkbuf_2
    }
    unset_case_analysis [get_ports scan_en]
}

# Balance core_clk on the extraction. The tree stage balances the subtrees
# on placement estimates, and on run r13's extracted route core_clk's
# registers spread from 3.225 to 4.306 ns at ss_100C_1v60 without derates. The
# regions below the root gates are within 0.1 to 0.7 ns each, but the delay
# chains ahead of some regions came out too long there (the ungated
# registers' regions, with four to seven clkbuf_2 each, are the latest) and
# others too short. A region that ends after the target first sheds buffers
# of its own chain, which makes a late branch faster, and then each leaf net
# whose registers all arrive before the window gets a delay buffer ahead of
# its driver. The window hangs from the latest region without a chain, but
# from no later than reach after the target, so that a few late leaves do not
# pull every other one after them. Arrivals carry the SDC's 5% late derate.

# The clock pins of a clock with their latest arrival, scheduled pins left
# out
proc unscheduled_latencies {clock schedule} {
    set latencies [clock_sink_latencies $clock]
    return [free_latencies $latencies [scheduled_pins $latencies $schedule]]
}

# The delay buffer that drives a root's input, if the tree stage put one there
proc chain_buffer {root} {
    set driver [[[$root findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[string match clock_balance_* [$inst getName]] && [llength [[$driver getNet] getITerms]] == 2} {
        return $inst
    }
    return ""
}

# Take a buffer out: its loads move to its input's net
proc remove_chain_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc range_of {values} {
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Balance a clock to a window below a target latest arrival. roots are the
# instances that start the regions, each perhaps behind a chain of delay
# buffers; target and window are in derated ns. Returns the number of
# buffers taken out and put in.
proc balance_on_extraction {clock roots target reach window schedule estimate} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports scan_en]
    set ::balance_estimate none
    set root_names [lmap root $roots {$root getName}]

    # Each pin's region, found once: the changes below stay above the roots
    # or at the leaf drivers
    set latencies [unscheduled_latencies $clock $schedule]
    set region_of [dict create]
    dict for {pin arrival} $latencies {
        dict set region_of $pin [clock_subtree_root $pin $root_names]
    }
    lassign [range_of [dict values $latencies]] low high
    puts [format "eco: %s before balancing %.3f to %.3f ns (derated), target %.3f, window %.3f" $clock $low $high $target $window]

    # Late regions shed chain buffers while their latest sink is after the
    # target and their earliest stays inside the window
    set removed 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set regions [dict create]
        dict for {pin arrival} $latencies {
            dict lappend regions [dict get $region_of $pin] $arrival
        }
        set changed 0
        dict for {name values} $regions {
            if {$name eq ""} {
                continue
            }
            lassign [range_of $values] first last
            set buffer [chain_buffer [$block findInst $name]]
            if {$last <= $target || $buffer eq ""} {
                continue
            }
            set delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
                - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            if {$first - $delay < $target - $window - 0.3} {
                continue
            }
            puts [format "eco: region %s %.3f to %.3f ns: %s taken out (%.3f ns)" $name $first $last [$buffer getName] $delay]
            remove_chain_buffer $buffer
            incr removed
            incr changed
        }
        if {!$changed} {
            break
        }
        {*}$estimate
        set latencies [unscheduled_latencies $clock $schedule]
    }

    # Early leaves get a delay buffer ahead of their driver, one a pass, while
    # all their sinks stay before the target. Where a region without a chain
    # ends after the target, the window hangs from that region's latest sink.
    set regions [dict create]
    dict for {pin arrival} $latencies {
        dict lappend regions [dict get $region_of $pin] $arrival
    }
    set late {}
    dict for {name values} $regions {
        lappend late [list $name {*}[range_of $values] [llength $values]]
    }
    foreach region [lrange [lsort -real -decreasing -index 2 $late] 0 7] {
        lassign $region name first last count
        set buffer [expr {$name eq "" ? "" : [chain_buffer [$block findInst $name]]}]
        puts [format "eco: late region %-40s %4d sinks %.3f to %.3f ns, chain %s" $name $count $first $last \
            [expr {$buffer eq "" ? "none" : [$buffer getName]}]]
    }
    lassign [range_of [dict values $latencies]] low high
    set target [expr {min(max($target, $high), $target + $reach)}]
    puts [format "eco: %s after the chains %.3f to %.3f ns; leaves balanced below %.3f ns" $clock $low $high $target]
    set added 0
    set ::balance_prefix eco_clock_delay
    for {set pass 0} {$pass < 6} {incr pass} {
        lassign [range_of [dict values $latencies]] low high
        set leaves [dict create]
        dict for {pin arrival} $latencies {
            set net [clock_pin_net $pin]
            dict lappend leaves [$net getName] $arrival
        }
        set delayed 0
        dict for {name values} $leaves {
            lassign [range_of $values] first last
            if {$first >= $target - $window || $last + 0.2 > $target} {
                continue
            }
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                continue
            }
            delay_pin [[$driver getInst] findITerm A] sky130_fd_sc_hd__clkbuf_2
            incr delayed
            incr added
        }
        if {$delayed} {
            {*}$estimate
        }
        set latencies [unscheduled_latencies $clock $schedule]
        lassign [range_of [dict values $latencies]] low high
        puts [format "eco: %s leaf pass %d: %d leaves delayed, %.3f to %.3f ns" $clock $pass $delayed $low $high]
        if {!$delayed} {
            break
        }
    }
    set ::balance_prefix clock_balance
    unset_case_analysis [get_ports scan_en]
    puts "eco: $clock balanced on the extraction: $removed chain buffers taken out, $added leaf delay buffers"
    return [expr {$removed + $added}]
}

# Every net of the clock trees, from each clock pin of a register or macro up
# to the clock's port
proc clock_network_nets {} {
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
            if {[dict exists $nets [$net getName]]} {
                break
            }
            dict set nets [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                set input [[$driver getInst] findITerm CLK]
            }
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    return [dict keys $nets]
}

# Mend a slow clock net without a new level where that is faster. A
# repeater that takes every load of a clock net adds a level to every sink
# below it: on run r14 the second round's repeaters on four such nets moved
# the latest core_clk register from 4.419 to 4.609 ns (derated), and one on a
# net whose slew came from its wire (0.275 of 0.36 pF) left the slew as it
# was. The driver can instead move towards its loads, or a copy of it on the
# same input can take the loads that lie apart. Each candidate is estimated
# from placement, and of those that leave no slew over its targets the one
# with the earliest latest arrival is kept. Where none does, the caller's
# chain of repeaters stands: on run r13's route a copy of a 2 mm feed's driver
# halfway along it slowed the clock gate that drives both to 1.3 ns of slew.
proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc estimate_nets {nets} {
    est::set_parasitics_src placement
    foreach net $nets {
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net ne "NULL"} {
            est::estimate_parasitic_net $sta_net
        }
    }
}

# Slew over target, summed, and the latest arrival over some input pins. A
# register clock pin has the clock-pin target, any other pin the tree's.
proc clock_figures {iterms} {
    set excess 0.0
    set latest 0.0
    foreach iterm $iterms {
        set pin [iterm_pin $iterm]
        set slew [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        if {$slew eq "" || ![string is double $slew]} {
            continue
        }
        set target [expr {[[$iterm getInst] findITerm A] eq "NULL" ? 0.19 : 0.40}]
        set excess [expr {$excess + max(0.0, $slew - $target)}]
        if {$arrival ne "" && [string is double $arrival]} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    return [list $excess $latest]
}

# Two groups of loads by location, from the two loads farthest apart
proc split_in_two {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[pin_centre [list $iterm]]]
    }
    set far -1
    foreach first $points {
        foreach second $points {
            set distance [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
            if {$distance > $far} {
                set far $distance
                set centres [list [lrange $first 1 2] [lrange $second 1 2]]
            }
        }
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set groups {{} {}}
        foreach point $points {
            lassign $point iterm x y
            set nearest 0
            set best {}
            foreach centre $centres index {0 1} {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $iterm]]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            return ""
        }
        set centres [list [pin_centre [lindex $groups 0]] [pin_centre [lindex $groups 1]]]
    }
    return $groups
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# A copy of a buffer on its input net, driving the given loads
proc clone_buffer {driver loads x y name} {
    set block [ord::get_db_block]
    set out_net [$driver getNet]
    set in_net [[[$driver getInst] findITerm A] getNet]

    # Number past the names of earlier rounds, which ran in sessions of their own
    set base $name
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    set clone [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    place_at $clone $x $y
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$out_net getSigType]
    [$clone findITerm A] connect $in_net
    [$clone findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $clone
}

proc unclone_buffer {clone out_net} {
    set net [[$clone findITerm X] getNet]
    foreach iterm [net_loads $net] {
        $iterm disconnect
        $iterm connect $out_net
    }
    [$clone findITerm A] disconnect
    [$clone findITerm X] disconnect
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $net
}

# Split a clock net between its buffer and a copy of that buffer, on the same
# input net, at the centre of the farther half of its loads. On run r22 the
# third round's repeaters on the second round's slow clock nets each added a
# level ahead of 21 to 24 leaf buffers, and the latest register moved from
# 4.192 to 4.406 ns (derated); a copy leaves the levels as they are.
proc split_clock_net {net} {
    global clone_count
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
        return "left as it is, since its driver [$inst getName] is no buffer"
    }
    set loads [net_loads $net]
    if {[llength $loads] < 2} {
        return "left as it is, with one load"
    }
    lassign [pin_centre [list $driver]] home_x home_y
    lassign [split_in_two $loads] near far
    lassign [pin_centre $near] near_x near_y
    lassign [pin_centre $far] far_x far_y
    if {abs($near_x - $home_x) + abs($near_y - $home_y) > abs($far_x - $home_x) + abs($far_y - $home_y)} {
        lassign [list $near $far $near_x $near_y $far_x $far_y] far near far_x far_y near_x near_y
    }
    incr clone_count
    set clone [clone_buffer $driver $far $far_x $far_y eco_split_$clone_count]
    return [format "split, %s drives %d of %d loads from %.0f um away" [$clone getName] [llength $far] [llength $loads] \
        [ord::dbu_to_microns [expr {round(abs($far_x - $home_x) + abs($far_y - $home_y))}]]]
}

# Try the candidates on one net; returns a line for the log, or "" when no
# candidate applies and the caller's repeater stands
proc mend_clock_net {net repeater_x repeater_y} {
    global clone_count
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
        return ""
    }
    set in_net [$input getNet]
    set loads [net_loads $net]
    set watched [concat $loads [net_loads $in_net]]
    lassign [$inst getLocation] home_x home_y
    set master [$inst getMaster]
    set home_x [expr {$home_x + [$master getWidth] / 2.0}]
    set home_y [expr {$home_y + [$master getHeight] / 2.0}]
    lassign [pin_centre $loads] centre_x centre_y
    set candidates {}
    if {[$inst getPlacementStatus] eq "PLACED"} {
        foreach fraction {0.33 0.67 1.0} {
            lappend candidates [list move $fraction]
        }
    }
    if {[llength $loads] >= 2} {
        foreach fraction {0.5 1.0} {
            lappend candidates [list clone $fraction]
        }
    }
    lappend candidates [list repeater 0]
    set groups [expr {[llength $loads] >= 2 ? [split_in_two $loads] : ""}]
    if {$groups ne ""} {
        lassign $groups near far
        lassign [pin_centre $near] near_x near_y
        lassign [pin_centre $far] far_x far_y
        if {abs($near_x - $home_x) + abs($near_y - $home_y) > abs($far_x - $home_x) + abs($far_y - $home_y)} {
            lassign [list $near $far $near_x $near_y $far_x $far_y] far near far_x far_y near_x near_y
        }
    }

    # Apply a candidate, or take it off again
    set best ""
    foreach candidate [concat $candidates [list best]] {
        if {$candidate eq "best"} {
            if {$best eq "" || [lindex $best 1] > 0.005} {
                return ""
            }
            set candidate [lindex $best 0]
        }
        lassign $candidate kind fraction
        set nets [list $net $in_net]
        set undo {}
        switch $kind {
            move {
                place_at $inst [expr {$home_x + ($centre_x - $home_x) * $fraction}] [expr {$home_y + ($centre_y - $home_y) * $fraction}]
                set undo [list place_at $inst $home_x $home_y]
                set checked $watched
            }
            clone {
                if {$groups eq ""} {
                    continue
                }
                incr clone_count
                set clone [clone_buffer $driver $far [expr {$home_x + ($far_x - $home_x) * $fraction}] \
                    [expr {$home_y + ($far_y - $home_y) * $fraction}] eco_clone_$clone_count]
                lappend nets [[$clone findITerm X] getNet]
                set undo [list unclone_buffer $clone $net]
                set checked [concat $watched [list [$clone findITerm A]]]
            }
            repeater {
                incr clone_count
                insert_buffer -load_pins [lmap iterm $loads {iterm_pin $iterm}] -buffer_cell [[$inst getMaster] getName] \
                    -location [list [ord::dbu_to_microns [expr {round($repeater_x)}]] [ord::dbu_to_microns [expr {round($repeater_y)}]]] \
                    -buffer_name eco_level_$clone_count -net_name eco_level_net_$clone_count
                set level [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
                lappend nets [[$level findITerm X] getNet]
                set undo [list remove_chain_buffer $level]
                set checked [concat $watched [list [$level findITerm A]]]
            }
        }
        estimate_nets $nets
        set figures [clock_figures $checked]
        if {[lindex $best 0] eq $candidate} {
            return [format "%s %s: slew over target %.3f ns, latest %.3f ns" $kind $fraction {*}$figures]
        }
        if {$best eq "" || [lindex $figures 0] < [lindex $best 1] - 0.001
                || ([lindex $figures 0] < [lindex $best 1] + 0.001 && [lindex $figures 1] < [lindex $best 2])} {
            set best [list $candidate {*}$figures]
        }
        {*}$undo
        estimate_nets [lrange $nets 0 1]
    }
}
set clone_count 0

# Bring each scheduled clock pin back towards its planned offset. Repeaters
# on a long feed delay the pin behind them, while the tree stage's delay
# chain ahead of the pin still counts for the planned offset: on run r14 the
# ctx_lo port 0 pin had three feed repeaters and four chain buffers, and
# arrived 0.671 ns after the domain's mean against the planned 0.2 ns. A
# late pin sheds chain buffers that drive it alone, nearest first, while it
# stays within margin of its offset. Offsets and arrivals are derated.
proc restore_schedule {clock schedule derate margin estimate} {
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports scan_en]
    set ::balance_estimate none
    set latencies [clock_sink_latencies $clock]
    set scheduled [scheduled_pins $latencies $schedule]
    set mean [mean_of [dict values [free_latencies $latencies $scheduled]]]
    set removed 0
    dict for {pin offset} $scheduled {
        set planned [expr {$offset * $derate}]
        set actual [expr {[dict get $latencies $pin] - $mean}]
        set shed 0
        while {$actual > $planned + $margin} {
            set driver [[clock_pin_net $pin] getFirstOutput]
            if {$driver eq "NULL" || [llength [[$driver getNet] getITerms]] != 2
                    || ![regexp {^(clock_balance|eco_clock_delay)_} [[$driver getInst] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
                - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            if {$actual - $delay < $planned - $margin} {
                break
            }
            remove_chain_buffer $buffer
            {*}$estimate
            set actual [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
            incr shed
            incr removed
        }
        puts [format "eco: %s scheduled %+.3f ns (derated), at %+.3f ns after %d chain buffers out" $pin $planned $actual $shed]
    }
    unset_case_analysis [get_ports scan_en]
    return $removed
}

# Shed the delay buffers that drive an unscheduled clock pin alone, one at a
# time, while the pin arrives after the target and would stay after the
# floor; target and floor are in derated ns. On run r17 the latest core_clk
# pin was the stg_lo macro's clock, 4.114 ns without derates against the
# specification's 4.0, behind six delay buffers that the tree stage had put
# ahead of it before the engineering change's repeaters sped up its feed.
# The region balancing leaves such pins alone, since they have no region
# root. Scheduled pins are left to the schedule's restoring: on r17 the
# ctx_hi clock, 0.128 ns after its plan, had 0.205 ns of setup slack on its
# writes, about one delay buffer.
proc shed_late_pins {clock schedule target floor estimate} {
    set_case_analysis 0 [get_ports scan_en]
    set ::balance_estimate none
    set removed 0
    set late 0
    dict for {pin arrival} [unscheduled_latencies $clock $schedule] {
        if {$arrival <= $target} {
            continue
        }
        incr late
        set actual $arrival
        set shed 0
        while {$actual > $target} {
            set driver [[clock_pin_net $pin] getFirstOutput]
            if {$driver eq "NULL" || [llength [[$driver getNet] getITerms]] != 2
                    || ![regexp {^(clock_balance|eco_clock_delay)_} [[$driver getInst] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set delay [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise]
                - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
            if {$actual - $delay < $floor} {
                break
            }
            remove_chain_buffer $buffer
            {*}$estimate
            set actual [get_property [get_pins $pin] arrival_max_rise]
            incr shed
            incr removed
        }
        if {$shed} {
            puts [format "eco: %s at %.3f ns (derated), %.3f ns after %d delay buffers out" $pin $arrival $actual $shed]
        }
    }
    puts [format "eco: %s: %d unscheduled pins after %.3f ns (derated), %d delay buffers taken out" $clock $late $target $removed]
    unset_case_analysis [get_ports scan_en]
    return $removed
}

# Latest arrival of a clock at any of its sinks, derated, on the parasitics read
proc latest_arrival {clock} {
    set_case_analysis 0 [get_ports scan_en]
    set ::balance_estimate none
    set latest [lindex [range_of [dict values [clock_sink_latencies $clock]]] 1]
    unset_case_analysis [get_ports scan_en]
    return $latest
}
