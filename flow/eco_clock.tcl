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
