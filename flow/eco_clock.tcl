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
