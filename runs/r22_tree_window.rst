Run r22: a narrower balance window at the tree stage
===================================================

Run r22 keeps run r21's layout through the scan stage and runs the tree stage of commit 6197f4e onwards: ``make -j3
finish views THREADS=8`` in a checkout with a build folder of its own. Its engineering change stage was started
three times; the third start, at commit e6ac4ab, whose flow is that of 6197f4e, made the final layout. It answers
the cause that r21's record left: the stage's balancing put 270 leaf delay buffers into r21's routed layout,
because regions that the tree stage had left at the bottom of its 0.55 ns window arrived up to 0.21 ns earlier on
the extraction than estimated (``cg_out`` region 9: 3.339 ns estimated, 3.130 ns extracted). The sign-off run was
not made, because the final layout is worse than run r18's on both clock targets.

The change
----------

The tree stage balances ``core_clk`` to a window of 0.30 ns below the latest subtree, in place of 0.55 ns. Every
other part of r21's tree is kept.

.. list-table:: ``core_clk`` registers with the flow's 5% derate (ns)
   :header-rows: 1

   * - stage
     - r21
     - r22
   * - tree stage, after balancing (earliest, mean, latest)
     - 3.109, 3.478, 3.849
     - 3.373, 3.591, 3.812
   * - tree stage, after repair
     - 3.133, 3.490, 3.848
     - 3.411, 3.641, 3.989
   * - global route
     - 3.176, 3.566, 3.899
     - 3.430, 3.729, 4.077
   * - detailed route, extraction
     - 3.108, 3.588, 4.266
     - 3.327, 3.746, 4.253
   * - delay buffers of the tree stage's balancing
     - 190
     - 330

The earliest register rose by 0.22 to 0.26 ns at every stage, as intended. The latest rose too: two regions of
``cg_rx`` (13 and 15, 25 registers each) arrived last from the tree stage on, at 4.25 ns on the extraction. The
balancing had put four ``clkbuf_2`` delay buffers ahead of each of their branch roots (1.29 ns from the gate's
drive buffer to the branch root), and the branch's last repeater stood 430 to 560 um from the regions' leaf buffers,
which it drove at 0.44 ns of slew (0.52 ns from that repeater to the registers). The estimate placed those regions
early; the extraction placed them late. Setup on the detailed route's extraction was -0.020 ns on one endpoint
(r21: -0.640 ns), with 529 slew violators and 76 clock pins over 0.2 ns.

The engineering change stage
----------------------------

.. code-block:: text

   eco: core_clk before balancing 3.327 to 4.236 ns (derated), target 4.100, window 0.630
   eco: region cg_rx_u_gate_buffer_region_13 4.045 to 4.105 ns: clock_balance_12930667 taken out (0.249 ns)
   eco: region cg_rx_u_gate_buffer_region_15 4.095 to 4.236 ns: clock_balance_13730675 taken out (0.244 ns)
   eco: core_clk balanced on the extraction: 2 chain buffers taken out, 28 leaf delay buffers
   eco: round 1: setup 0.137 ns, hold 0.014 ns, 266 slew misses, 0 clock pins over 0.2 ns, core_clk latest pin 4.296 ns (derated)
   eco: core_clk balanced on the extraction: 3 chain buffers taken out, 64 leaf delay buffers
   eco: round 2: setup 0.134 ns, hold 0.057 ns, 164 slew misses, 0 clock pins over 0.2 ns, core_clk latest pin 4.192 ns (derated)
   eco: round 3: setup 0.134 ns, hold 0.057 ns, 94 slew misses, 0 clock pins over 0.2 ns, core_clk latest pin 4.406 ns (derated)

The first round needed 28 leaf delay buffers where r21's needed 270, and no DRT-0352 stop came. After the second
round the latest clock pin was at 4.192 ns derated, about 3.99 ns without derate. The third round then put
repeaters on three clock nets that the second round's clock repairs had made, each driving 21 to 24 registers (for
example ``eco_repeater_net_332291``, all 21 loads), and each added a level ahead of its registers. On the final
layout the project's clock check reads ``core_clk`` insertion 4.196 ns at ``u_tx_sched.m_last``, the register that
was also r21's latest, and skew 0.833 ns (3.364 ns at ``u_rx_core.u_dsp_out.mux_data[24]``). ``reg_clk``, ``rx_clk``
and ``tx_clk`` skews pass (0.542, 0.575 and 0.435 ns). The stage's own extraction reads setup +0.134 ns and hold
+0.057 ns, and 47 slew violators in each mode.

A fault in the stage's estimate
-------------------------------

While the functional change stage was being repaired, a trial showed that a net which is estimated alone
(``est::estimate_parasitic_net``) after the extraction has been read loses its extracted parasitics and gets no
wire at all. On release 1.1's database ``u_tx_sched.out_count[1]`` with one load added 1,376 um away read 0.0077 pF
of wire before the estimate and 0 after it; with ``estimate_parasitics -placement`` run once before the SPEF was
read, the same call gave 0.287 pF. The engineering change stage estimates the nets it edits this way
(``estimate_changed_nets``, ``estimate_nets``), so its repairs and balancing time each edited net without wire.
The trial repeated this with ``global_route -start_incremental`` in the session, as the stage runs it.

Commit 6a78e59 read the extraction over a placement estimate of every net. Its first round gave the same figures
as the first start's, within 0.001 ns (the balancing moves short nets, whose wire matters little), and its second
round stopped on EST-0104 (inconsistent parasitics state) in ``repair_design``. It was reverted (e6ac4ab), and the
third start made the layout above. The fault is still in the stage, and an estimate that keeps the extraction of
the unedited nets and gives the edited ones their wire without EST-0104 is not found.

What is left
------------

Runs r20 to r22 met the tree budget at the tree stage within 0.1 to 0.2 ns and ended after the engineering change
stage over the insertion target at the same few registers. The stage's clock slew repair still adds a level on
each clock net that it mends, and the repeaters of one round become the slow clock nets of the next. A third round
that leaves clock nets alone would have kept r22's second-round arrival (4.192 ns derated), with 164 slew misses on
signal nets; no such run was made.
