Run r18: a third round in the engineering change stage
======================================================

Run r18 keeps run r17's layout up to the detailed route (RTL of commit 6c1a214, flow of commit bbc5cc1 to there)
and runs the engineering change stage of commit b1c7c88, then finish, the views and the whole sign-off run:
``make -j3 signoff THREADS=8 "SIGNOFF_ARGS=--record -v"`` from a checkout of commit b1c7c88 with r17's stage
databases to the detailed route, which ``make`` keeps because their inputs' content is unchanged. It answers the
three causes that the r17 record left: the second round's setup miss on a ``ctx_lo`` write, its six slow pins, and
the delay buffers ahead of the late SRAM clock pins.

The change
----------

* A third round runs when the second leaves a setup, hold, slew or clock-pin miss. It adds repeaters and repairs
  as the others do, with a setup margin of 0.05 ns, but leaves the ``core_clk`` region balance alone, so that the
  arrivals that the second round's extraction measured stay where they are.
* It sheds the delay buffers that drive an unscheduled clock pin alone while the pin arrives after 4.0 ns less
  0.03 ns (derated) and would stay after the window's floor. Scheduled pins stay with the schedule's restoring.

The first start, at commit 870ab58, also shed delay buffers ahead of scheduled pins (the ``ctx_hi`` clock lost one
of its five, from 4.255 to 4.053 ns derated) and stopped in the third round's setup repair at its first move:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   eco: round 3 stopped: GRT-0703

The repair's first move in its sequence is a buffer removal, which merges two routed nets whose route need not
reach the merged pins; the stop is taken to come from that, a cause inferred and not traced. Commit b1c7c88 runs the third round's setup repair with
``-skip_buffer_removal`` (and reports, rather than stops on, a failed setup repair in that round), and leaves the
scheduled pins alone: the ``ctx_hi`` writes had 0.205 ns of setup slack on r17, about one delay buffer.

Result
------

Rounds one and two repeated r17's exactly. The third round:

.. code-block:: text

   eco: 1 repeaters on 2 nets with slow pins, 1 clock nets mended by their drivers
   eco: u_segmenter.stg_lo.u_macro/clk0 at 4.320 ns (derated), 4.101 ns after 1 delay buffers out
   eco: round 3: 12 cells new, resized or moved; 27 nets to route again
   eco: 0 detailed-route violations
   eco: round 3: setup 0.043 ns, hold 0.043 ns, 2 slew misses, 0 clock pins over 0.2 ns, core_clk latest pin
        4.298 ns (derated)

.. code-block:: text

   SIGNOFF OPEN herat_sar (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   fail slew/func/ss_100C_1v60: 1 pins over; worst eco_repeater_132216/A 0.5111 ns (at most 0.5)
   pass setup/func/ss_100C_1v60: 0.042984 ns (at least 0), u_rx_core.u_ctx_engine.s2_forward2$_DFF_P_/Q to
        u_rx_core.u_ctx_engine.ctx_lo.u_macro/din0[14]
   pass hold/func/ff_n40C_1v95: 0.042837 ns (at least 0), u_tx_sched.out_data[0][32]$_DFFE_PP_/Q to
        u_tx_fifo.u_fifo.memory[3][32]$_DFFE_PP_/D
   check_clock_tree: pass core_clk skew 0.636 ns (at most 0.7)
   check_clock_tree: FAIL core_clk insertion delay 4.094 ns at u_rx_core.u_buf_mgr.desc_next[28][3]$_DFFE_PP_/CLK
        (at most 4.0), mean 3.725 ns

Every other project check passed (hold buffers 434 cells, 0.60% of the cell area; idle power 6.4%).

.. list-table:: r17 and r18
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - setup, worst, sign-off
     - -0.033 ns (2 endpoints)
     - +0.043 ns
   * - hold, worst, sign-off
     - +0.035 ns
     - +0.043 ns
   * - slow pins at ss
     - 6
     - 1 (0.511 ns)
   * - ``core_clk`` skew, project check
     - 0.657 ns
     - 0.636 ns
   * - ``core_clk`` insertion delay, project check
     - 4.114 ns (``stg_lo`` clock)
     - 4.094 ns (a ``buf_mgr`` register)
   * - cell area
     - 722,716 um2
     - 722,858 um2

Causes of what is left
----------------------

* The last slow pin is the input of the third round's repeater on ``net29440``, a net from a ``buf_12`` in the row
  below the ``rbuf_b2_lo`` SRAM to a load 450 um north, above it. The repeater's place on the straight line, half
  way, lies inside the SRAM, and legalizing moved it beside the load, next to the second round's repeater on the
  same net (a reading of the stage's database). The driver therefore still drives the whole route round the SRAM,
  1,118 um by the routed wire. The second round's repeater on that net had failed the same way (r17's
  ``eco_repeater_132175``, 0.514 ns).
* Insertion: with the ``stg_lo`` clock pin shed, the latest sinks are 594 registers over 4.0 ns by the project
  check (r17's latency table), 342 of them in the buffer manager behind ``cg_buf``'s drive buffer without a region
  buffer of their own (the region that r12 found late), and the rest in the context engine and the transmit FIFO.
  They have no delay chain ahead of them; only a faster subtree, built at the tree stage, moves them.

Run r19 places a signal repeater whose straight-line place falls inside a macro at the same share of the net's
routed path, outside every macro and its halo.
