Herat-SAR runs
==============

Each run that decided something has a record beside this table. Slack is setup at ss_100C_1v60 with the 5%
derates, the 10% SRAM derate and the setup uncertainty in, with ideal clocks before the clock tree and propagated
ones after it. Hold is at ff_n40C_1v95. Every SRAM figure rests on the kit's typical-only SRAM model and is an
estimate. r01, r02 and r04 ran flow scripts ahead of their first commit, on the RTL of the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - clock at ss: latest sink and skew by domain (ns)
   * - r01, trial synthesis at 4, 8 and 12 classes
     - 2b8a624
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 349,177 at 4 classes
     - 
   * - r02, first placement, 8 classes
     - 2b8a624
     - detailed placement
     - 0 or better
     - 0
     - not run
     - 
     - 
     - 418,862 synthesized
     - 
   * - r03, first CI run and placement
     - a76ceca
     - detailed placement
     - -1.061
     - -4.223
     - not run
     - 
     - 
     - 
     - 
   * - r04, first scan, tree and route, on r02
     - 2b8a624
     - global route, stopped
     - +0.242 after the tree, +0.034 at global route
     - 0
     - +0.061 after the tree, -0.216 at global route
     - 4,215
     - not run
     - 623,394 with the tree
     - 
   * - r05, CI run and placement
     - dd45259
     - detailed placement
     - +0.025
     - 0
     - not run
     - 
     - 
     - 587,852 placed, 332,196 synthesized
     - 

   * - r06, macro rows on the edges
     - cf61f3e
     - global route of the placement, no tree
     - +0.045
     - 0
     - not run
     - 0
     - not run
     - 411,127 at the floorplan
     - 
   * - r07, pins on the south edge, trial trees
     - 65c5d8e
     - clock tree
     - -0.156 after the tree
     - -0.370
     - +0.089
     - not run
     - not run
     - 
     - 
   * - r08, frozen netlist, no leaf gates
     - b7dac70
     - global route, stopped (GRT-0232)
     - -0.468 after the tree
     - -3.710
     - +0.093
     - 0 at the first route
     - not run
     - 435,972 at the floorplan
     - 
   * - r09, balanced tree, route
     - b45272f
     - GDS and views, then the whole sign-off run
     - -0.664 routed and extracted
     - -7.219
     - -0.001 routed and extracted
     - 1 after repair, beside an SRAM pin
     - 0 router violations, 0 antenna
     - 655,675 routed
     - 
   * - r10, skew schedule, rebuilt from the placement
     - 016b7d5 to the detailed route, 33929cb from finish
     - GDS and views, then the whole sign-off run
     - -0.442 routed, sign-off's extraction
     - -4.422
     - -0.051 func, -0.318 shift, sign-off's extraction
     - 0
     - 0 router violations, 0 antenna; DRC and LVS in the record
     - 666,253 routed
     - core_clk 4.491 / 1.050, reg_clk 0.454, rx_clk 0.369, tx_clk 0.199 skew (project check)
   * - r11, clock nets split, input captures delayed, shift hold at global route
     - 3df9229 from the tree, 488ca90 from finish
     - GDS and views, then the whole sign-off run with --record
     - +0.051 routed, sign-off's extraction
     - 0
     - +0.025 func and shift, sign-off's extraction
     - 0
     - 0 router violations, 0 antenna; DRC and LVS in the record
     - 670,539 routed
     - core_clk 4.727 / 1.335, reg_clk 0.722, rx_clk 0.368, tx_clk 0.501 skew (project check)
   * - r12, changed RTL, rewritten tree, port registers at the pins
     - eb52910 for the flow, 5f409e8 for the release's ``make signoff``
     - GDS and views, then the whole sign-off run
     - +0.417 routed, flow's extraction
     - 0
     - +0.061 at ff, flow's extraction
     - 0
     - 0 router violations, 0 antenna; DRC and LVS in the record
     - 715,191 routed
     - core_clk 4.052 / 1.155, reg_clk 2.079 / 0.178, rx_clk 2.757 / 0.474, tx_clk 1.826 / 0.195 (route stage's extraction, no OCV)
   * - r13, power-up clear, fed SRAM clocks, engineering change stage in the chain
     - 1c7ece9 for the flow (RTL of 6c1a214), 3dd5bf6 for ``make signoff``
     - GDS and views, then the whole sign-off run
     - +0.043 at sign-off
     - 0
     - +0.060 at sign-off
     - 0
     - 0 router violations, 0 antenna; DRC and LVS pass
     - 719,635 routed
     - core_clk 4.310 / 1.085, reg_clk 3.023 / 0.378, rx_clk 2.893 / 0.665, tx_clk 3.258 / 0.450 (project check on
       the final layout, no OCV)
   * - r14, engineering change stage on the extraction, on r13's route
     - f860a85 for the stage (r13's flow and RTL up to the detailed route), 159e0b4 for ``make signoff``
     - GDS and views, then the whole sign-off run
     - +0.183 at sign-off
     - 0
     - +0.041 at sign-off
     - 0
     - 0 router violations, 0 antenna; DRC and LVS pass
     - 723,280 routed
     - core_clk 4.398 / 0.953, reg_clk 3.090 / 0.446, rx_clk 3.315 / 0.588, tx_clk 3.257 / 0.444 (project check on
       the final layout, no OCV)
   * - r15, engineering change stage that mends clock nets at their driver, on r13's route
     - bbc5cc1
     - engineering change stage, second round, stopped when the machine was replaced; no record
     - not read
     - 
     - not read
     - 
     - not run
     - 
     - 
   * - r16, wire-length limit of 400 um at placement (trial, not taken)
     - bbc5cc1 with ``repair_design -max_wire_length 400`` in ``flow/place.tcl``
     - global route
     - -1.361 before the route stage's repair, -0.432 after (60 endpoints)
     - -9.470
     - +0.086 at ff after the route stage
     - 0
     - not run; 938 nets over the antenna rule in the first round (r13: 1,013), 1,761 diodes (r13: 2,387)
     - 3,455,148 design area with the macros
     - 
   * - r17, engineering change stage that mends clock nets at their driver, from an empty build folder
     - e40a4df (flow of bbc5cc1, RTL of 6c1a214)
     - GDS and views, then the whole sign-off run
     - -0.033 at sign-off (2 endpoints, ``ctx_lo`` writes)
     - -0.063
     - +0.035 at sign-off
     - 0
     - 0 router violations, 0 antenna; DRC and LVS pass
     - 722,716 routed
     - core_clk 4.114 / 0.657, reg_clk 3.185 / 0.543, rx_clk 3.317 / 0.586, tx_clk 3.258 / 0.442 (project check on
       the final layout, no OCV)
   * - r18, a third engineering change round, on r17's route
     - b1c7c88 (r17's flow and RTL up to the detailed route)
     - GDS and views, then the whole sign-off run
     - +0.043 at sign-off
     - 0
     - +0.043 at sign-off
     - 0
     - 0 router violations, 0 antenna; DRC and LVS pass
     - 722,858 routed
     - core_clk 4.094 / 0.636, reg_clk 3.185 / 0.543, rx_clk 3.318 / 0.586, tx_clk 3.258 / 0.442 (project check on
       the final layout, no OCV)
   * - r19, repeaters placed along the routed path, on r17's route
     - 7bfdaa3 (r17's flow and RTL up to the detailed route)
     - engineering change stage, third round: segmentation fault in ``repair_design``; no layout
     - +0.351 after the first round, -0.019 after the second (the stage's extraction)
     - 
     - +0.031 after the second round
     - 
     - not run
     - 
     - 
   * - r20, branches to small regions, four starts
     - 7e2e96f (layout of commit 3db3c47 through scan)
     - GDS and views; not taken to sign-off
     - +0.077 on the detailed route, +0.258 after the engineering change stage
     - 0
     - +0.048 on the detailed route, +0.025 after the stage
     - 0
     - not run
     - 
     - core_clk 3.742 on the detailed route's extraction; 4.112 / 0.806 on the final layout (project check), reg_clk
       0.548, rx_clk 0.542, tx_clk 0.441 skew

   * - r21, leaf buffers in the small regions, on r20's layout through scan
     - 4e8c7b3, engineering change stage of d616ed1
     - final database; not taken to sign-off
     - -0.640 on the detailed route, +0.052 after the engineering change stage
     - 0
     - -0.026 at ff on the detailed route, +0.056 after the stage
     - 0
     - not run
     - 
     - core_clk 4.063 on the detailed route's extraction (3.80 but for one branch); 4.185 / 0.782 on the final
       layout (project check), reg_clk 0.544, rx_clk 0.563, tx_clk 0.427 skew
   * - r22, a balance window of 0.30 ns at the tree stage, on r21's layout through scan
     - 6197f4e; engineering change stage of e6ac4ab (6197f4e's), third start
     - GDS and views; not taken to sign-off
     - -0.020 on the detailed route, +0.134 after the engineering change stage
     - 0
     - +0.061 on the detailed route, +0.057 after the stage
     - 0
     - not run
     - 726,517
     - core_clk 4.253 (derated) on the detailed route's extraction, 4.192 (derated) after the stage's second round;
       4.196 / 0.833 on the final layout (project check), reg_clk 0.542, rx_clk 0.575, tx_clk 0.435 skew
   * - r23, clock nets split in the engineering change stage's third round, on r22's layout through its second round
     - 406d8bd (third round started alone on r22's saved input), sign-off again at db81e70
     - sign-off
     - +0.134 (sign-off, func, ss)
     - 0
     - +0.057 (sign-off, shift, ff)
     - 0
     - 0
     - 726,414
     - core_clk 3.933 / 0.525 (project check; latest register 3.889), reg_clk 0.542, rx_clk 0.575, tx_clk 0.435 skew
   * - r24, the reset assertion change laid out as a functional change on r23's final layout (release 1.4)
     - 4bfa83d (functional change stage), sign-off of both configurations from a clean checkout
     - sign-off
     - +0.133 (sign-off of the change, func, ss)
     - 0
     - +0.054 (sign-off of the change, shift, ff)
     - 0
     - 0
     - 727,823
     - core_clk 3.934 / 0.525 (project check), reg_clk 0.542, rx_clk 0.586, tx_clk 0.435 skew
   * - r25, every stage rebuilt from an empty build folder; the change laid out again, and four repair trials
     - 80113c5 (rebuild and released sign-off), 9d3af5c (the change)
     - sign-off
     - +0.134 (released sign-off, func, ss); -0.020 on the detailed route, as r22
     - 0
     - +0.057 (released sign-off, shift, ff)
     - 0
     - 0
     - 726,414
     - core_clk 3.933 / 0.525 (project check), reg_clk 0.542, rx_clk 0.575, tx_clk 0.435 skew, as r23
   * - r26, the reset assertion change and five fault mends in the RTL, every stage from synthesis, a clock slew mend
       stage (release 1.5)
     - 92c63da (stages to the views), eaa3aac (clock slew mend, finish, views and sign-off)
     - sign-off
     - +0.345 (sign-off, func, ss); +0.596 on the detailed route
     - 0
     - +0.065 (sign-off, ff)
     - 0
     - 0
     - 721,189
     - core_clk 3.999 / 0.657 (project check), reg_clk 0.655, rx_clk 0.597, tx_clk 0.415 skew

Release 1.1 is run r18, signed off again from the branch ``release-1.1`` with the lock check in place (SIGNOFF OPEN,
28 checks passing, electrical open); its record is on that branch.

Records: `r01 and r02 <r01_synthesis.rst>`_, `r03 and r05 <r03_place.rst>`_, `r04 <r04_backend_trial.rst>`_,
`r06 and r07 <r06_edge_rows.rst>`_, `r08 and r09 <r08_frozen_netlist.rst>`_, `r10 <r10_skew_schedule.rst>`_, `r11 <r11_moves_before_route.rst>`_ (with `antennas <r11_antennas.rst>`_,
`idle power <r11_idle_power.rst>`_ and `views <r11_views.rst>`_), `r12 <r12_closure.rst>`_, `r13 <r13_closure.rst>`_, `r14 <r14_closure.rst>`_, `r16 <r16_antenna_trial.rst>`_,
`r17 <r17_closure.rst>`_, `r18 <r18_third_round.rst>`_, `r19 <r19_route_following.rst>`_, `r20 <r20_branches.rst>`_, `r21 <r21_leaf_buffers.rst>`_, `r22 <r22_tree_window.rst>`_, `r23 <r23_split_clocks.rst>`_, `r24 <r24_reset_change.rst>`_, `r25 <r25_rebuild_and_repair.rst>`_, `r26 <r26_fault_mends.rst>`_.
