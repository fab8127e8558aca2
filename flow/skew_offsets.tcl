# Herat-SAR scheduled offsets, timed with and without

source flow/common.tcl
source flow/backend.tcl
source flow/balance.tcl

# Load one corner alone on the final database and its views' parasitics
set corner $::env(OFFSET_CORNER)
set corners [list $corner]
set final_dir $build_dir/final
read_db $final_dir/$design.odb
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
foreach file [list $final_dir/${design}_$corner.spef $final_dir/${design}_func_$corner.sdc] {
    if {![file exists $file]} {
        error "skew offsets: $file is missing; run make views first"
    }
}
read_spef -corner $corner $final_dir/${design}_$corner.spef
read_constraints $final_dir/${design}_func_$corner.sdc
set_propagated_clock [all_clocks]
progress "read the final layout at $corner"

# Arrival at every core_clk clock pin; the scheduled ones by row
set schedule [read_skew_schedule signoff/skew_schedule.csv]
set arrivals [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict set arrivals [get_full_name $pin] $arrival
    }
}
set scheduled [scheduled_pins $arrivals $schedule]
set free [free_latencies $arrivals $scheduled]
set mean [mean_of [dict values $free]]
if {![dict size $scheduled]} {
    error "skew offsets: no clock pin matches the skew schedule"
}

# Shift of each scheduled pin's arrival to the mean of the free pins
set shift [dict create]
dict for {pin offset} $scheduled {
    dict set shift $pin [expr {$mean - [dict get $arrivals $pin]}]
}

# The clock pin that launches a path: a macro's read data leaves on its
# port's clock pin
proc launching_clock_pin {start} {
    if {[regexp {^(.*)/dout([01])\[\d+\]$} $start -> inst port]} {
        return $inst/clk$port
    }
    return $start
}

# The clock pin of a macro that checks an endpoint, from its port number
proc checking_clock_pin {endpoint} {
    if {![regexp {^(.*)/(csb|web|wmask|addr|din)([01])(\[\d+\])?$} $endpoint -> inst kind port]} {
        return ""
    }
    return $inst/clk$port
}

# Slack of a path with the scheduled pins moved to the mean. A later launch
# costs setup slack and gives hold slack; a later capture does the opposite.
proc moved_slack {path check} {
    global shift
    set slack [get_property $path slack]
    set start [launching_clock_pin [get_full_name [get_property $path startpoint]]]
    set capture [checking_clock_pin [get_full_name [get_property $path endpoint]]]
    set sign [expr {$check eq "setup" ? 1.0 : -1.0}]
    set moved 0
    if {[dict exists $shift $start]} {
        set slack [expr {$slack - $sign * [dict get $shift $start]}]
        set moved 1
    }
    if {$capture ne "" && [dict exists $shift $capture]} {
        set slack [expr {$slack + $sign * [dict get $shift $capture]}]
        set moved 1
    }
    return [list $slack $moved]
}

# Slack with and without the move of the paths that one row's pins launch or
# capture. Paths die with the next search, so each search is read at once.
proc row_slacks {pins check} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set slacks {}
    foreach pin $pins {
        set inst [file dirname $pin]
        set port [string index $pin end]
        set inputs [get_pins -quiet [list $inst/csb$port $inst/web$port $inst/wmask$port* $inst/addr$port* \
            $inst/din$port*]]
        set outputs [get_pins -quiet $inst/dout$port*]
        foreach {side ends} [list from $outputs to $inputs] {
            if {![llength $ends]} {
                continue
            }
            foreach path [find_timing_paths -$side $ends -path_delay $delay -group_path_count 50 -endpoint_path_count 1] {
                lappend slacks [list [get_property $path slack] [lindex [moved_slack $path $check] 0]]
            }
        }
    }
    return $slacks
}

set check [expr {[string match ss* $corner] ? "setup" : "hold"}]
set rows_without ""
set out [open $final_dir/skew_offsets_$corner.txt w]
puts $out "# $check at $corner, core_clk, mean of the free clock pins [format %.3f $mean] ns; the"
puts $out "# scheduled pins' arrivals moved to that mean, slack recomputed from each path's own"
puts $out "# launch and capture arrivals (common-path credit as timed with the offsets)"
puts $out [format "%-48s %5s %9s %9s %9s %9s" row pins offset_ns worst_with without paths]
dict for {pattern offset} $schedule {
    set pins [dict keys [dict filter $scheduled script {pin value} {string match $pattern $pin}]]
    if {![llength $pins]} {
        error "skew offsets: the schedule row $pattern matches no clock pin"
    }
    set measured [expr {-[mean_of [lmap pin $pins {dict get $shift $pin}]]}]
    set with ""
    set without ""
    set count 0
    foreach pair [row_slacks $pins $check] {
        lassign $pair slack moved_slack
        incr count
        if {$with eq "" || $slack < $with} {
            set with $slack
        }
        if {$without eq "" || $moved_slack < $without} {
            set without $moved_slack
        }
    }
    if {!$count} {
        error "skew offsets: no timed path through the pins of $pattern"
    }
    if {$rows_without eq "" || $without < $rows_without} {
        set rows_without $without
    }
    puts $out [format "%-48s %5d %+9.3f %+9.3f %+9.3f %9d" $pattern [llength $pins] $measured $with $without $count]
}

# The layout as a whole: the worst paths by endpoint, each moved as above,
# and the rows' own paths, which a move can take below them
set delay [expr {$check eq "setup" ? "max" : "min"}]
set worst_with ""
set worst_without ""
set moved_count 0
foreach path [find_timing_paths -path_delay $delay -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    lassign [moved_slack $path $check] moved_slack moved
    set slack [get_property $path slack]
    incr moved_count $moved
    if {$worst_with eq "" || $slack < $worst_with} {
        set worst_with $slack
    }
    if {$worst_without eq "" || $moved_slack < $worst_without} {
        set worst_without $moved_slack
    }
}
if {$worst_with eq ""} {
    error "skew offsets: no timed path in the layout"
}
if {$rows_without < $worst_without} {
    set worst_without $rows_without
}
puts $out [format "%-48s %5s %9s %+9.3f %+9.3f %9d" "layout, worst 400 endpoints" - - $worst_with $worst_without \
    $moved_count]
close $out
set in [open $final_dir/skew_offsets_$corner.txt]
puts [read $in]
close $in
progress "wrote the scheduled offsets at $corner"
