# Herat-SAR clock tree

source flow/common.tcl
source flow/backend.tcl
load_stage scan
free_scan_enable
set_dont_use $dont_use_cells
file mkdir $build_dir/cts

set block [ord::get_db_block]
set row_height 2.72
source flow/balance.tcl
set schedule [read_skew_schedule signoff/skew_schedule.csv]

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

# Put the root gates of core_clk in rows of four at the middle of the central
# band. The trunk from the mux to them is the only ungated wire that toggles
# while they are closed, and every gate starts its subtree at the same time.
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
if {[llength $root_gates] < 6} {
    error "core_clk drives [llength $root_gates] root gates, fewer than six"
}
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates] {
    set width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
    set x [expr {$centre_x + (($index % 4) - 2) * ($width + 1.38)}]
    set y [expr {$centre_y + ($index / 4) * 2 * $row_height}]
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
lower_left $ungated_buffer $centre_x [expr {$centre_y + 4 * $row_height}]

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

# Give each SRAM clock pin a feed buffer beside its gate, driving the wire to
# a buffer beside the pin. On run r12 one clkbuf_16 beside cg_buf drove the
# wires to all six rbuf port 0 pins, up to 1,500 um away, and their buffers
# saw 1.34 ns of slew at ss. One wire for each feed keeps each far end within
# the slew limit, and the pin's arrival comes from the balancing below. A pin
# with an early offset in the skew schedule is built alike, since two buffers
# and the wire arrive ahead of the registers' four to six levels. On run r12
# that pin's own buffer beside the gate left 0.8 ns of slew at the pin.
set macro_buffers {}
set pin_buffers {}
foreach gate $root_gates {
    set registers_net [$block findNet [string map {. _} [$gate getName]]_buffer_net]
    set macro_pins [lmap iterm [$registers_net getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    set box [$gate getBBox]
    set row 1
    foreach iterm $macro_pins {
        set pin_name [string map {. _ / _} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set feed_net [odb::dbNet_create $block ${pin_name}_feed_net]
        set feed [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${pin_name}_feed]
        [$feed findITerm A] connect [[$gate findITerm GCLK] getNet]
        [$feed findITerm X] connect $feed_net
        lower_left $feed [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - $row * $::row_height}]
        lappend macro_buffers $feed
        incr row

        set pin_net [odb::dbNet_create $block ${pin_name}_net]
        set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${pin_name}_buffer]
        $iterm disconnect
        $iterm connect $pin_net
        [$pin_buffer findITerm A] connect $feed_net
        [$pin_buffer findITerm X] connect $pin_net
        set pin_box [$iterm getBBox]
        lower_left $pin_buffer [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]
        lappend pin_buffers $pin_buffer
    }
}

# Split sinks into regions of at most size sinks and span um on a side, by
# halving the longer side at the median. A group of fewer than 40 stays whole
# however far it spreads. Such a group of port registers along the east edge
# hung on one net of 2,142 um with 0.70 ns of slew in run r20's second start,
# whose slew the engineering change stage repairs. Splitting such groups to
# eight registers, in its third start, doubled cg_out's branches to 32 and set
# the tree stage's latest arrival 0.2 ns later.
proc region_split {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 40 || ([llength $items] <= $size && max($width, $height) <= [ord::microns_to_dbu $span])} {
        return [list $items]
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [region_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] [region_split [lrange $sorted $half end] $size $span]]
}
# Move a point out of every macro's keep-out, to the nearest edge, and into
# the core, so that a branch repeater never lands inside an SRAM
proc clear_of_macros {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keep [expr {$::macro_halo + 4.0}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[ord::dbu_to_microns [$box xMin]] - $keep}]
        set right [expr {[ord::dbu_to_microns [$box xMax]] + $keep}]
        set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $keep}]
        set top [expr {[ord::dbu_to_microns [$box yMax]] + $keep}]
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    set x [expr {min(max($x, [ord::dbu_to_microns [$core xMin]] + 2.0), [ord::dbu_to_microns [$core xMax]] - 12.0)}]
    set y [expr {min(max($y, [ord::dbu_to_microns [$core yMin]] + 2.0), [ord::dbu_to_microns [$core yMax]] - 5.0)}]
    return [list $x $y]
}

# Point at a fraction of the way from one point to another, vertical leg
# first: the central band's rows run east and west between the macro rows
proc along_path {x0 y0 x1 y1 fraction} {
    set vertical [expr {abs($y1 - $y0)}]
    set length [expr {$vertical + abs($x1 - $x0)}]
    set step [expr {$fraction * $length}]
    if {$step <= $vertical} {
        return [list $x0 [expr {$y0 + ($y1 > $y0 ? $step : -$step)}]]
    }
    set step [expr {$step - $vertical}]
    return [list [expr {$x0 + ($x1 > $x0 ? $step : -$step)}] $y1]
}

# Give each region of a driver's register sinks a branch of its own: a chain
# of clkbuf_16 from beside the driver to the region's centre, whose last
# repeater drives the region's net and the tree that the tree builder builds
# there. Every branch of one driver has the same number of repeaters, set by
# its longest branch and the pitch, so that the branches start balanced and
# the delay added later only evens out wire length.
proc build_branches {buffer size span pitch port_registers bypass} {
    set block [ord::get_db_block]
    set net [[$buffer findITerm X] getNet]
    set items {}
    set port_items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set item [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $port_registers [[$iterm getInst] getName]]} {
            lappend port_items $item
        } else {
            lappend items $item
        }
    }
    set regions [region_split $items $size $span]
    if {$port_items ne ""} {
        lappend regions {*}[region_split $port_items $size $span]
    }

    # Find each region's centre and the longest branch
    set box [$buffer getBBox]
    set start_x [ord::dbu_to_microns [$box xMin]]
    set start_y [ord::dbu_to_microns [$box yMin]]
    set centres {}
    set longest 0.0
    foreach region $regions {
        set x [ord::dbu_to_microns [expr {round([mean_of [lmap item $region {lindex $item 1}]])}]]
        set y [ord::dbu_to_microns [expr {round([mean_of [lmap item $region {lindex $item 2}]])}]]
        lappend centres [list $x $y]
        set longest [expr {max($longest, abs($x - $start_x) + abs($y - $start_y))}]
    }
    set stages [expr {max(1, int(ceil($longest / $pitch)))}]

    # Build the chains. The first repeater of each branch stands beside the
    # driver and is the branch's root for balancing.
    set roots {}
    set repeaters {}
    set region_nets {}
    set index 0
    foreach region $regions centre $centres {
        incr index
        set name [$buffer getName]_region_$index
        set region_net [odb::dbNet_create $block ${name}_net]
        foreach item $region {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $region_net
        }
        lassign $centre end_x end_y
        set input $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set stage_name [expr {$stage == 1 ? $name : "${name}_stage_$stage"}]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $stage_name]
            [$repeater findITerm A] connect $input
            if {$stage == $stages} {
                set output $region_net
            } else {
                set output [odb::dbNet_create $block ${stage_name}_branch_net]
            }
            [$repeater findITerm X] connect $output
            if {$stage == 1} {
                lower_left $repeater [expr {$start_x + 12.0 * (($index - 1) / 6)}] \
                    [expr {$start_y + (1 + ($index - 1) % 6) * $::row_height}]
                lappend roots $repeater
            } else {
                lassign [along_path $start_x $start_y $end_x $end_y [expr {double($stage - 1) / $stages}]] x y
                lower_left $repeater {*}[clear_of_macros $x $y]
            }
            lappend repeaters $repeater
            set input $output
        }
        lappend region_nets $region_net
    }
    puts [format "cts: %s drives %d branches of %d repeaters, longest %.0f um" [$buffer getName] [llength $regions] $stages $longest]

    # Take out a root gate's drive buffer where the gate can drive the first
    # repeaters itself, so that each branch has one stage less. A gate with
    # 25 branches took 1.3 ns to drive them alone, and one with 18 loads had
    # 0.8 ns of slew.
    set gate_net [[$buffer findITerm A] getNet]
    if {$bypass && [llength [$gate_net getITerms]] - 2 + [llength $regions] <= 10} {
        foreach root $roots {
            [$root findITerm A] disconnect
            [$root findITerm A] connect $gate_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        return [list $roots $repeaters $region_nets {}]
    }

    # Share the first repeaters among drive buffers of 16 each. One drive
    # buffer with 32 had 0.47 ns of slew.
    set drivers {}
    for {set extra 1} {$extra < ceil([llength $roots] / 16.0)} {incr extra} {
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] [$buffer getName]_$extra]
        set driver_net [odb::dbNet_create $block [$buffer getName]_${extra}_net]
        [$driver findITerm A] connect $gate_net
        [$driver findITerm X] connect $driver_net
        lower_left $driver [expr {$start_x - 12.0 * $extra}] $start_y
        foreach root [lrange $roots [expr {16 * $extra}] [expr {16 * $extra + 15}]] {
            [$root findITerm A] disconnect
            [$root findITerm A] connect $driver_net
        }
        lappend drivers $driver
    }
    return [list $roots $repeaters $region_nets $drivers]
}

# Port registers get regions of their own, so that their arrival can be set
# apart from the logic around them
set port_registers [dict create]
foreach pin [port_register_clock_pins core_clk] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_pins $pin]]] 1
}
set branch_roots {}
set kept_buffers {}
set region_buffers {}
set region_nets {}
foreach buffer [concat [lrange $drive_buffers 1 end] [list $ungated_buffer]] {
    set name [$buffer getName]
    lassign [build_branches $buffer 150 300 900 $port_registers [expr {$buffer ne $ungated_buffer}]] roots repeaters nets drivers
    lappend branch_roots {*}$roots
    lappend region_buffers {*}$repeaters
    lappend region_nets {*}$nets
    if {$name ne "core_clk_ungated_buffer" && [$block findInst $name] ne "NULL"} {
        lappend kept_buffers $buffer {*}$drivers
    }
}
set drive_buffers [concat [lrange $drive_buffers 0 0] $kept_buffers]

# Route the trunk and the branches on met3 and met4 at twice the width and
# spacing, for a lower resistance and less coupling on the long wires
create_ndr -name clock_trunk -width {met3:met4 0.6} -spacing {met3:met4 0.6}
foreach net [concat [list [[[lindex $drive_buffers 0] findITerm X] getNet]] \
        [lmap buffer $region_buffers {[$buffer findITerm A] getNet}]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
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

# A root gate in another domain and that domain's ungated sinks each get a
# buffered net of their own, both at the centre of the domain's sinks, so
# that the gated and the ungated trees start together
proc sink_centre {nets} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}
set domain_nets {}
set domain_roots [dict create]
foreach buffer $domain_buffers {
    set net [[$buffer findITerm X] getNet]
    set clock [string map {_mux_buffer ""} [$buffer getName]]
    set gates {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
            lappend gates [$iterm getInst]
        }
    }
    if {$gates eq ""} {
        lappend domain_nets $net
        continue
    }
    set free_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] ${clock}_ungated_buffer]
    set free_net [odb::dbNet_create $block ${clock}_ungated]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ni $gates} {
            $iterm disconnect
            $iterm connect $free_net
        }
    }
    [$free_buffer findITerm A] connect $net
    [$free_buffer findITerm X] connect $free_net
    lassign [sink_centre [concat [list $free_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]]] x y
    lower_left $free_buffer $x $y
    set roots [list $free_buffer]
    set index 1
    foreach gate $gates {
        lower_left $gate $x [expr {$y + 2 * $index * $row_height}]
        set gate_buffer [add_drive_buffer $gate GCLK [string map {. _} [$gate getName]]_buffer]
        lappend roots $gate_buffer
        lappend root_gates $gate
        puts [format "cts: %-24s at (%.2f, %.2f)" [$gate getName] $x [expr {$y + 2 * $index * $row_height}]]
        incr index
    }
    lappend domain_nets $free_net {*}[lmap root [lrange $roots 1 end] {[$root findITerm X] getNet}]
    lappend domain_buffers {*}$roots
    dict set domain_roots $clock $roots
}
global_connect
detailed_placement

# Hold the muxes, root gates and the buffers beside them where they are,
# since the tree builder would otherwise move them towards their sinks
foreach inst [concat $muxes $root_gates [list $ungated_buffer] $drive_buffers $domain_buffers $macro_buffers $pin_buffers $region_buffers] {
    $inst setPlacementStatus FIRM
}

# Build a tree for each net below the trunk: each region of each root gate's
# subtree, the ungated regions and the other domains' nets. The trunk from the
# core_clk mux to the root gates is the mux's buffer and its wire alone: left
# to the tree builder it got two more levels at the middle of the band and
# delay buffers to balance the subtrees (4.88 ns of insertion delay in run
# r08). The SRAM clock pins are driven by their own buffers. Dummy loads are
# left out, because the tree builder finds no layout for the inverter that it
# picks from the two corners.
# A region of 60 registers or fewer gets leaf buffers of its own, one for each
# cluster of at most 16 registers within 100 um, driven by the branch's last
# repeater. The tree builder built such regions, mostly port registers in a
# column along an edge, without leaf clusters: their registers hung on nets
# that spanned over 300 um, and the split of those nets put a sixth level
# above them, which set core_clk's latest arrival (run r20's first start).
# Driven by the last repeater alone, up to 58 registers each, they left 975
# clock pins over 0.2 ns of slew on the detailed route (run r20).
proc leaf_split {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= [ord::microns_to_dbu $span]} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_split [lrange $sorted 0 [expr {$half - 1}]] $size $span] [leaf_split [lrange $sorted $half end] $size $span]]
}
set clock_nets {}
set leaf_count 0
foreach net $region_nets {
    if {[llength [$net getITerms]] > 61} {
        lappend clock_nets $net
        continue
    }
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach cluster [leaf_split $items 16 100] {
        incr leaf_count
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] core_clk_leaf_$leaf_count]
        set leaf_net [odb::dbNet_create $block core_clk_leaf_${leaf_count}_net]
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach item $cluster {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $leaf_net
        }
        set x [ord::dbu_to_microns [expr {round([mean_of [lmap item $cluster {lindex $item 1}]])}]]
        set y [ord::dbu_to_microns [expr {round([mean_of [lmap item $cluster {lindex $item 2}]])}]]
        lower_left $leaf {*}[clear_of_macros $x $y]
    }
}
puts "cts: $leaf_count leaf buffers in the regions of 60 registers or fewer"
lappend clock_nets {*}$domain_nets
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

# Split the leaf nets whose registers spread over several squares. On run
# r12's extracted route 151 clock pins missed sign-off's 150 ps at tt, most
# of them on reg_clk, tx_clk and rx_clk leaf nets and on core_clk region nets
# by the edges, each spanning two to five 150 um squares. The balancing below
# sees the added level.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_long_clock_nets {core_clk rx_clk tx_clk reg_clk} 300 150
detailed_placement
global_connect

# Balance the subtrees: a subtree whose latest sink is more than a quarter of
# the skew target earlier than the domain's latest gets delay at its root, and
# each SRAM clock pin outside the window gets delay beside it. Clock pins in
# the skew schedule are held at their offsets instead. The parasitics are
# estimated once: each delay buffer's own net is estimated as it goes in.
# core_clk is balanced to a window of 0.30 ns, half its share of the skew
# target: on run r21's detailed route, regions that the tree stage left at the
# bottom of a 0.55 ns window arrived up to 0.21 ns earlier than estimated
# (cg_out region 9: 3.339 ns estimated, 3.130 ns extracted) and the latest
# 0.08 ns later, so the engineering change stage's balancing put 270 leaf
# delay buffers into the routed layout.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::balance_estimate none
balance_clock core_clk $branch_roots 0.30 $schedule
dict for {clock roots} $domain_roots {
    balance_clock $clock $roots 0.55 $schedule
}

# Delay the smaller domains as a whole towards core_clk. In shift mode
# scan_clk clocks all four through their muxes, and sign-off holds every port
# register within 1.2 ns of the mean: on run r12, reg_clk's and tx_clk's
# trees, about 1.4 and 1.6 ns shorter than core_clk's, left 30 of 357 port
# registers outside by up to 0.046 ns. A delay after the mux moves the whole
# domain, so its skew and its own port budgets stay as they were.
set ::balance_prefix domain_delay
set core_mean [mean_of [dict values [clock_sink_latencies core_clk]]]
foreach buffer $domain_buffers {
    set clock [string map {_mux_buffer ""} [$buffer getName]]
    if {$clock eq [$buffer getName]} {
        continue
    }
    for {set step 0} {$step < 8} {incr step} {
        set mean [mean_of [dict values [clock_sink_latencies $clock]]]
        if {$mean >= $core_mean - 0.8} {
            break
        }
        delay_pin [$buffer findITerm A] sky130_fd_sc_hd__clkbuf_2
    }
    puts [format "cts: %s mean arrival %.3f ns against core_clk's %.3f ns" $clock $mean $core_mean]
}
set ::balance_prefix clock_balance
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
place_off_macros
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
