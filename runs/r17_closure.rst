Run r17: the engineering change stage that mends clock nets at their driver
============================================================================

Run r17 is the first finished run of commit bbc5cc1's engineering change stage. It ran ``make -j3 signoff
THREADS=8 "SIGNOFF_ARGS=--record -v"`` from a clean checkout of commit e40a4df (RTL of commit 6c1a214, flow of
commit bbc5cc1; the commits between change only documents) with an empty build folder, on 15 cores. It rebuilt
every stage from synthesis: to the detailed route in 42 minutes, the engineering change stage in 31, finish, views
and the whole sign-off run in about 40 more. The detailed route's figures equal run r13's (setup +0.021 ns, hold
+0.034 ns at ff, ``core_clk`` registers 3.386 to 4.521 ns derated), so the flow repeats exactly up to there.

What the stage did
------------------

.. code-block:: text

   eco: 72 repeaters on 83 nets with slow pins, 10 clock nets mended by their drivers
   eco: core_clk before balancing 3.397 to 4.469 ns (derated), target 4.100, window 0.630
   eco: core_clk balanced on the extraction: 7 chain buffers taken out, 55 leaf delay buffers
   eco: round 1: 245 cells new, resized or moved; 483 nets to route again
   eco: round 1: setup 0.116 ns, hold -0.009 ns, 58 slew misses, 0 clock pins over 0.2 ns
   eco: 12 repeaters on 13 nets with slow pins, 1 clock nets mended by their drivers
   eco: core_clk before balancing 3.661 to 4.359 ns (derated), target 4.100, window 0.630
   eco: core_clk balanced on the extraction: 6 chain buffers taken out, 14 leaf delay buffers
   eco: round 2: 44 cells new, resized or moved; 88 nets to route again
   eco: round 2: setup -0.033 ns, hold 0.035 ns, 12 slew misses, 0 clock pins over 0.2 ns

Each round routed its changed nets with no router violation, the antenna repair ending clean. In the first round
the driver mending copied the drivers of the ``cg_rx`` region net and the ``cg_reg`` net whose leaf buffer inputs
r14 left slow, and no pin of either is among the slow pins below. In the second it copied the driver of a
``cg_sched`` net of 11 leaf buffers and 876 um, whose estimate showed no slow pin; five of those leaf buffer
inputs are the slow pins below. Balancing in the second round as well
brought the ``core_clk`` registers to 3.630 to 4.298 ns derated (r14: 3.608 to 4.609 ns after its second round).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL herat_sar (not signed off): 26 passed; failed: slack; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -0.033451 ns (at least 0), u_rx_core.u_ctx_engine.s2_forward2$_DFF_P_/Q to
        u_rx_core.u_ctx_engine.ctx_lo.u_macro/din0[30]; 2 of 19606 endpoints miss, by 0.06315 ns in all
   fail slew/func/ss_100C_1v60: 6 pins over; worst eco_repeater_132175/A 0.5142 ns (at most 0.5),
        clkbuf_leaf_4_cg_sched_u_gate_buffer_net/A 0.5122 ns (at most 0.5)
   pass slew/func/tt_025C_1v80: 121.99 ps (at most 150), u_rx_core.lost_pending[0]$_DFF_PN0_/CLK; 0 of 9543 pins over
   pass port_skew/func/ss_100C_1v60/rx_clk: 0.4897 ns (at most 0.5), u_rx_reset_sync.stage_second$_DFF_PN0_/CLK
        at 3.316, mean 2.826; 0 of 87 port registers over

The project's clock tree check on the final layout (``make -f flow/checks.mk check-clock``, ss_100C_1v60, no
on-chip variation):

.. code-block:: text

   check_clock_tree: pass core_clk skew 0.657 ns (at most 0.7): 3.457 ns at
        u_rx_core.u_dsp_out.fifo_data[0][46]$_DFFE_PP_/CLK, 4.114 ns at u_segmenter.stg_lo.u_macro/clk0
   check_clock_tree: pass core_clk offset at u_rx_core.u_ctx_engine.ctx_hi.u_macro/clk0: planned +0.200 ns,
        measured +0.328 ns (at most 1.5 either way)
   check_clock_tree: FAIL core_clk insertion delay 4.114 ns at u_segmenter.stg_lo.u_macro/clk0 (at most 4.0),
        mean 3.724 ns
   check_clock_tree: pass reg_clk skew 0.543 ns (at most 0.7)
   check_clock_tree: pass rx_clk skew 0.586 ns (at most 0.7)
   check_clock_tree: pass tx_clk skew 0.442 ns (at most 0.7)

Every other project check passed: views, hold buffers (428 cells, 0.59% of the cell area), outline, power sources,
the scan chains and idle power (6.4% of full load).

.. list-table:: r14 and r17
   :header-rows: 1

   * - figure
     - r14
     - r17
   * - setup, worst, sign-off
     - +0.183 ns
     - -0.033 ns (2 endpoints, ``ctx_lo`` writes)
   * - hold, worst, sign-off
     - +0.041 ns
     - +0.035 ns (ff, shift mode)
   * - slow pins at ss, func
     - 28, on two clock nets
     - 6: five ``cg_sched`` leaf buffer inputs (0.506 to 0.512 ns) and a second-round repeater's input (0.514 ns)
   * - ``core_clk`` skew, project check
     - 0.953 ns
     - 0.657 ns (limit 0.7)
   * - ``core_clk`` insertion delay, project check
     - 4.398 ns at the ``ctx_lo`` clock
     - 4.114 ns at the ``stg_lo`` clock (limit 4.0)
   * - cell area
     - 723,280 um2
     - 722,716 um2

Causes of what is left
----------------------

* Setup: the second round's repair found no setup miss with its edits estimated from placement, and its routed
  extraction read -0.033 ns at a ``ctx_lo`` write. No round follows the second, so the miss stays.
* Slew: the second round's own repeater on a long net, and five leaf buffer inputs on the ``cg_sched`` net whose
  driver the second round copied, each up to 0.014 ns over: the copy's estimate from placement read no slow pin,
  the extraction did, and no round follows.
* Insertion: the latest pins are SRAM clock pins behind chains of delay buffers that the tree stage put in before
  the engineering change sped up their feeds. A trace on the final layout found six ``clkbuf_4`` delay buffers
  ahead of the ``stg_lo`` clock pin and five ahead of the scheduled ``ctx_hi`` clock pin (4.052 ns, 0.128 ns after
  its planned offset). The region balancing sheds only chains ahead of region roots, and the restoring of the
  schedule keeps a scheduled pin within 0.1 ns of its plan, so neither chain was touched.

The next run (r18) adds a third round for these three causes.
