Herat-SAR skew schedule
=======================

The specification allows 0.7 ns of skew within each clock domain aside from scheduled offsets, each scheduled
offset at most 1.5 ns, and 4.0 ns of ``core_clk`` insertion delay at the slow corner. An offset is scheduled only
where post-tree timing shows a miss on an SRAM or context-loop path, and each one is recorded here with its reason,
its size and the worst slack with and without it. The project's clock check reads the schedule from
``signoff/skew_schedule.csv``, leaves scheduled pins out of their domain's skew and holds each offset to 1.5 ns.

Scheduled offsets
-----------------

.. list-table::
   :header-rows: 1

   * - clock pins
     - offset
     - reason
   * - ``u_rx_core.u_buf_mgr.rbuf_b*.u_macro/clk1``, the six ``rbuf`` read ports
     - -1.0 ns against the mean of ``core_clk``'s other clock pins
     - the read data leaves on the falling edge and crosses the central band to the bank mux in ``dsp_out``, half a
       period; run r09, with these pins balanced into the registers' window and no offset, missed those reads by
       0.664 ns, while the ports' chip select had 1.611 ns to spare
   * - ``u_rx_core.u_ctx_engine.ctx_*.u_macro/clk0``, the two ``ctx`` write ports
     - +0.2 ns against the same mean
     - the context loop's write data reaches the port late in the cycle; a trial of run r13's tree missed those
       writes by 0.519 ns at global route with these pins 0.5 ns before the registers' mean, while the loop's reads
       on port 1 had 4.565 ns to spare

The tree builder leaves the ``rbuf`` port 1 pins about 1 ns before the registers on its own. The clock-tree stage
holds each scheduled pin at its offset: it takes the pin out of the latest arrival and the mean, and delays it only
while it arrives more than a quarter of its domain's balance window (0.30 ns in ``core_clk`` since run r22, 0.55 ns
before) ahead of its planned arrival. In run r10 the tree stage
left the six pins 0.81 to 0.96 ns before the mean on the estimated wires (3.16 to 3.32 ns against 4.12 ns).

Worst setup slack at ss_100C_1v60 on the paths that the offset moves:

.. list-table::
   :header-rows: 1

   * - paths
     - without the offset (run r09)
     - with it (run r10)
   * - ``rbuf`` reads into the bank mux, global route before repair
     - +0.828 ns
     - +1.661 ns
   * - ``rbuf`` reads, detailed route, the flow's extraction
     - -0.664 ns (views)
     - +1.549 ns
   * - ``rbuf`` inputs, the worst of all ports' pins, global route before repair
     - +1.317 ns
     - +1.300 ns
   * - ``rbuf`` inputs, detailed route, the flow's extraction (a port 1 chip select in both runs)
     - +1.611 ns (views)
     - +1.309 ns

The two runs differ in more than the offset (r10 also delays port registers nearer the mean, buffers the link and
register clocks' muxes and repairs with margin at global route), so each pair compares the same paths in two
layouts, not the offset alone.

Balancing delays
----------------

The clock-tree stage adds delay buffers to bring early clock pins into a window below the latest one. These are
not offsets: every pin they move ends within the 0.7 ns skew window of its domain, and none moves a pin later than
the domain's latest sink. In run r10:

.. list-table::
   :header-rows: 1

   * - where
     - buffers
     - reason
   * - ahead of the drive buffers of subtrees whose latest sink was early, at early register groups of a leaf
       net, and beside early SRAM clock pins other than the scheduled ones
     - 108 (``core_clk``)
     - the tree builder builds each subtree apart: before balancing, the subtrees' latest sinks lay between
       3.99 ns (``cg_reg``) and 4.34 ns (``cg_sched``), and their earliest from 2.76 ns
   * - at port registers more than 0.1 ns before their domain's mean
     - 40 (36 ``core_clk``, 4 ``rx_clk``)
     - the port budgets count from the mean register arrival, and sign-off holds port registers near it

Since run r12 the clock-tree stage balances only at region roots and SRAM clock pins, with ``clkbuf_2`` delay
buffers behind the root gates, and no register gets a delay buffer of its own. In run r12:

.. list-table::
   :header-rows: 1

   * - where
     - buffers
     - reason
   * - at the roots of regions and subtrees whose latest sink was more than a quarter of the skew target before
       the domain's latest, and beside SRAM clock pins more than 0.55 ns before it
     - 69 (``core_clk``), 1 (``rx_clk``)
     - the regions are built apart: before balancing, ``core_clk`` arrivals on estimated wires spread from 2.4 to
       3.9 ns, after it from 3.14 to 3.73 ns (registers)

SRAM and context-loop paths
---------------------------

Worst setup slack at ss_100C_1v60 on the paths that the schedule is for, with the ``rbuf`` port 1 offset in r10
and without any offset in r09.

.. list-table::
   :header-rows: 1

   * - paths
     - r09, routed and extracted (views)
     - r10, global route before repair
     - r10, routed and extracted (views)
     - r12, global route before repair
     - r12, routed and extracted (route stage)
   * - ``ctx`` reads (port 1 to the loop registers)
     - +4.576
     - +4.656
     - +4.293
     - +5.010
     - +5.052
   * - ``ctx`` writes (into port 0), the end of the context loop
     - +0.581
     - -0.108
     - +0.425
     - -0.910
     - +0.417
   * - ``rbuf`` reads (port 1 to the bank mux)
     - -0.664
     - +1.661
     - +1.549
     - +3.235
     - +3.020
   * - ``rbuf`` inputs (worst of all ports' pins)
     - +1.611
     - +1.300
     - +1.309
     - +0.040
     - +1.259
   * - ``stg`` reads
     - +1.821
     - +2.865
     - +2.875
     - +4.434
     - +4.474
   * - ``stg`` writes
     - +5.345
     - +4.389
     - +4.859
     - +2.886
     - +3.115

The global-route figures are the flow's report on estimated parasitics before repair; the routed figures come
from the flow's extracted slow-corner view, with the kit's cut resistances in r10 and without them in r09. Every
SRAM figure rests on the kit's typical-only SRAM model with the 10% derate and is an estimate. Sign-off's
extraction of r10 finds no setup miss on any SRAM or loop path: its 17 misses are all ``dsp_in_class`` inputs.

The loop (``ctx`` writes) meets with 0.425 ns to spare in r10, so it has no offset. The project's clock check on
r10 reads the ``rbuf`` port 1 pins 1.083 to 1.210 ns before the mean of the other ``core_clk`` pins (planned 1.0,
at most 1.5), and the domain's skew aside from them 1.050 ns with its latest sink at 4.491 ns, both over the
targets; the balancing step reads estimated wires, and the stage meant to balance again on the extracted route
cannot route its changes yet (see the run record of r10).

Run r11 delays the registers of the failing ``dsp_in_class`` input paths up to 0.3 ns after the mean at global
route. Those delays are not scheduled offsets, since the specification schedules offsets only for SRAM and loop
paths, so they count in the domain's skew: the project's check reads 1.335 ns of ``core_clk`` skew and 4.727 ns
of insertion delay on r11, with its latest sink one of those registers, while setup and hold meet at sign-off. The
``rbuf`` offsets measure -1.117 to -1.151 ns there, the ``rbuf`` reads have +1.355 ns and the ``ctx`` writes
+0.937 ns on the flow's extraction.

Run r12 drops those delays: every DSP port has a register of its own in the RTL. The ``rbuf`` offsets measure
-0.914 to -1.134 ns on the route stage's extraction at ss_100C_1v60 without on-chip variation (planned -1.0), the
``rbuf`` reads have +3.020 ns and the ``ctx`` writes +0.417 ns. The ``ctx`` writes missed by 0.910 ns at global
route before repair, because the ``ctx_lo`` port 0 clock arrived about 0.6 ns before the loop's registers on the
estimated wires, and repair left -0.089 ns there. On the extracted route the loop meets, so it still has no offset.
An early ``ctx`` port 0 clock works against these writes, and a late one is the candidate if a later run misses.
``core_clk`` skew aside from the offsets is 1.155 ns on the same extraction, with its latest sink at 4.052 ns, and
the scheduled offsets are not its cause (see *Run r12: closure on the changed RTL*).


Run r13 adds the late offset. A trial of its tree stage on r12's scan database missed the ``ctx`` writes by
0.519 ns at global route after repair, with the ``ctx_lo`` port 0 clock 0.5 ns before the launching registers, so
the ``ctx`` port 0 pins are scheduled 0.2 ns after the mean. Port 0 of the context memory only writes, so the
offset costs the reads nothing. On r13's extracted route at ss_100C_1v60 without on-chip variation the ``ctx``
port 0 pins measure +0.017 and +0.103 ns (planned +0.2) and the ``rbuf`` port 1 pins -0.855 to -1.085 ns (planned
-1.0). After the engineering change stage the ``ctx`` writes have +0.043 ns, the worst setup path of the run, and
the ``rbuf`` reads +2.926 ns. ``core_clk`` skew aside from the offsets is 1.081 ns with its latest sink at
4.306 ns, set by the ungated registers' subtree, not by the offsets (see *Run r13: power-up clear, fed SRAM clocks
and the engineering change stage*).

Run r14 keeps r13's tree and balances ``core_clk`` again in the engineering change stage, on the extracted route.
That stage also puts repeaters on the long feeds to the SRAM clock pins, and each one delays its pin. On r14's
final layout at ss_100C_1v60 without on-chip variation the ``rbuf`` port 1 pins measure -0.425 to -1.087 ns
(planned -1.0) and the ``ctx`` port 0 pins +0.321 and +0.671 ns (planned +0.2). The ``rbuf`` pins of ``b0_hi`` and
``b2_hi`` came 0.5 ns later than planned, and their reads still have +2.977 ns on the stage's extraction. The
``ctx`` writes have +0.183 ns there. ``core_clk`` skew aside from the offsets is 0.953 ns, with its latest register
at 4.390 ns (see *Run r14: the engineering change stage on the extraction*).

Run r26
-------

Run r26 is the released layout. It keeps the schedule above, on the RTL with the reset assertion change and the
receive and transmit fault mends, through every stage from synthesis. The project's clock check on its final
layout, at ss_100C_1v60 without on-chip variation, measures each scheduled pin against the mean of the other
``core_clk`` clock pins (3.593 ns) and passes every one within 1.5 ns.

.. list-table:: Scheduled offsets, run r26, project's clock check at ss_100C_1v60
   :header-rows: 1

   * - clock pin
     - planned (ns)
     - measured (ns)
   * - ``u_rx_core.u_buf_mgr.rbuf_b0_hi.u_macro/clk1``
     - -1.0
     - -0.648
   * - ``u_rx_core.u_buf_mgr.rbuf_b0_lo.u_macro/clk1``
     - -1.0
     - -1.052
   * - ``u_rx_core.u_buf_mgr.rbuf_b1_hi.u_macro/clk1``
     - -1.0
     - -0.987
   * - ``u_rx_core.u_buf_mgr.rbuf_b1_lo.u_macro/clk1``
     - -1.0
     - -1.265
   * - ``u_rx_core.u_buf_mgr.rbuf_b2_hi.u_macro/clk1``
     - -1.0
     - -1.134
   * - ``u_rx_core.u_buf_mgr.rbuf_b2_lo.u_macro/clk1``
     - -1.0
     - -1.099
   * - ``u_rx_core.u_ctx_engine.ctx_hi.u_macro/clk0``
     - +0.2
     - +0.181
   * - ``u_rx_core.u_ctx_engine.ctx_lo.u_macro/clk0``
     - +0.2
     - +0.149

The latest ``core_clk`` sink is a register, ``u_rx_core.u_dsp_out.issued[4]``, at 3.999 ns, and ``core_clk`` skew
aside from the offsets is 0.657 ns.

``make skew-offsets`` times each offset on the final layout with the flow's extraction and the written functional
constraints, one corner a session: setup at ss_100C_1v60 and hold at ff_n40C_1v95, with the 5% derates. The
"without" column moves every pin of the row to the mean arrival of the free ``core_clk`` pins at that corner
(3.773 ns at ss, 1.362 ns at ff, derated) and takes each path launched or captured at those pins again from its own
launch and capture arrivals, so the common-path credit stays as timed with the offset. Each row covers the 50 worst
paths from each pin's outputs and into each pin's inputs.

.. list-table:: Worst slack on the paths that each offset moves, run r26 (ns)
   :header-rows: 1

   * - offset
     - measured, derated
     - setup at ss, with
     - setup at ss, without
     - hold at ff, with
     - hold at ff, without
   * - ``rbuf`` port 1, -1.0 ns (6 pins)
     - -1.082
     - +0.346
     - +1.536
     - +0.956
     - +0.543
   * - ``ctx`` port 0, +0.2 ns (2 pins)
     - +0.173
     - +0.591
     - +0.434
     - +0.364
     - +0.407
   * - the layout as a whole (worst 400 endpoints and the rows' paths)
     -
     - +0.346
     - +0.434
     - +0.066
     - +0.066

The ``rbuf`` offset no longer helps setup on this layout. Its reads have +2.984 ns with it, and its port 1 chip
select of ``rbuf_b2_hi``, which the early clock captures, is the worst setup path of the run at +0.346 ns. Without
the offset the reads keep about 1.9 ns and that input gains the offset back. The ``ctx`` offset gives the loop's
writes 0.157 ns. Hold on the moved paths keeps more than 0.3 ns either way, and the layout's worst hold path is
not one of them.

Worst setup slack at ss_100C_1v60 with the schedule, from the flow's report on the final layout:

.. list-table:: SRAM and context-loop paths, run r26
   :header-rows: 1

   * - paths
     - slack (ns)
   * - ``ctx`` reads (port 1 to the loop registers)
     - +4.753
   * - ``ctx`` writes (into port 0), the end of the context loop
     - +0.591
   * - ``rbuf`` reads (port 1 to the bank mux)
     - +2.984
   * - ``rbuf`` inputs (worst of all ports' pins, the port 1 chip select of ``rbuf_b2_hi``)
     - +0.346
   * - ``stg`` reads
     - +4.168
   * - ``stg`` writes
     - +3.172
