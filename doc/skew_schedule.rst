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

The tree builder leaves the ``rbuf`` port 1 pins about 1 ns before the registers on its own. The clock-tree stage
holds each scheduled pin at its offset: it takes the pin out of the latest arrival and the mean, and delays it only
while it arrives more than a quarter of the 0.55 ns window before its planned arrival. In run r10 the tree stage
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
   * - ``rbuf`` port 1 inputs (chip select, address), global route before repair
     - +1.317 ns
     - +1.300 ns
   * - ``rbuf`` port 1 inputs, detailed route, the flow's extraction
     - +1.611 ns (views)
     - +1.309 ns

The two runs differ in more than the offset (r10 also tunes the tree and repairs differently), so each pair
compares the same paths in two layouts, not the offset alone.

Balancing delays
----------------

The clock-tree stage adds delay buffers to bring early clock pins into a window below the latest one. These are
not offsets: every pin they move ends within the 0.7 ns skew window of its domain, and none moves a pin later than
the domain's latest sink. In run r09:

.. list-table::
   :header-rows: 1

   * - where
     - buffers
     - reason
   * - ahead of the drive buffer of ``cg_reg``'s subtree, and of other subtrees whose latest sink was early
     - 12
     - the tree builder builds each subtree apart, and ``cg_reg``'s 233 registers ended at 2.64 to 2.79 ns against
       4.29 ns for ``cg_buf``'s
   * - at early register groups of a leaf net, and beside each early SRAM clock pin
     - 89
     - the SRAM clock pins ended 1 to 1.9 ns before the registers, outside the window
   * - at port registers more than 0.15 ns before their domain's mean
     - 38 (34 ``core_clk``, 4 ``rx_clk``)
     - the port budgets count from the mean register arrival, and sign-off holds port registers near it

SRAM and context-loop paths
---------------------------

Worst setup slack at ss_100C_1v60 on the paths that the schedule is for. With no offset scheduled, the slack
without offsets is the slack shown.

.. list-table::
   :header-rows: 1

   * - paths
     - global route, before repair (ns)
     - routed and extracted (ns)
   * - ``ctx`` reads (port 1 to the loop registers)
     - +4.681
     - +4.576
   * - ``ctx`` writes (into port 0), the end of the context loop
     - -0.182
     - +0.581
   * - ``rbuf`` reads (port 1 to the bank mux)
     - +0.828
     - -0.664
   * - ``rbuf`` writes
     - +1.317
     - +1.611
   * - ``stg`` reads
     - +2.645
     - +1.821
   * - ``stg`` writes
     - +4.589
     - +5.345

The figures before repair come from run r09's global route with estimated parasitics (the flow's report of the
SRAM and loop paths); the routed figures come from the extracted slow-corner view of the same run. Every SRAM
figure rests on the kit's typical-only SRAM model with the 10% derate and is an estimate.

Routed and extracted (run r09), the ``ctx`` writes have 0.581 ns to spare, so the loop needs no offset, and the
``rbuf`` reads miss by 0.664 ns. That is the case the plan foresees for an early clock on the ``rbuf`` port 1
pins: the tree builder had left those pins 1 to 1.9 ns early, and the balancing step moved them into the
registers' window. The next run schedules an early offset on them, held out of the balancing, and records here
its size and the worst slack with and without it. With the extracted tree the domain's skew is 1.086 ns and its
latest sink 4.618 ns (run r09), against 0.557 and 4.313 ns on the estimated wires that the balancing step read, so
the balancing must also leave margin for extraction.
