Herat-SAR integration notes
===========================

Herat-SAR is delivered as one flat hard block, ``herat_sar``, built in sky130hd with ``NUM_CLASSES`` = 4 for
75 MHz. This page gives what you need to place it in the chip and to connect and time its ports, clocks, resets,
supplies and scan. Every figure names the run that it comes from, and the figures are those of run r26 wherever
no other run is named. Run r26 is release 1.5. Its sign-off run, at commit eaa3aac, ends SIGNOFF OPEN: 28 checks pass, and the mutant
check is open as a ``tool:`` row of ``signoff/pending``, so the block is not signed off. Every one of the project's own checks passes, the ``core_clk`` insertion delay
included. If a later run replaces r26, take the figures again from that run's views. Figures on paths through the
SRAMs rest on the kit's typical-only SRAM model and are estimates (see Estimates below).

Outline and pins
----------------

The outline is fixed at RTL freeze. In run r26 the die is 3231.50 x 2165.12 um and the core lies 10.12 um inside
the east and west die edges and 10.88 um inside the north and south die edges. Pins are on met3 on the east and
west edges and on met2 on the south edge. Nothing is placed on the north edge. The table is read from run r26's
LEF, and every pin is where run r18 placed it.

.. list-table:: Pins by edge, run r26
   :header-rows: 1

   * - edge
     - pins
     - count
     - position (um)
     - clock
   * - west, upper
     - ``rx_*``
     - 72
     - y 1194.42 to 1290.98
     - ``rx_clk``
   * - west, lower
     - ``tx_*``
     - 72
     - y 965.94 to 1062.50
     - ``tx_clk``
   * - east, upper
     - ``dsp_out_*``
     - 91
     - y 1103.30 to 1225.70
     - ``core_clk``
   * - east, lower
     - ``dsp_in_*``
     - 107
     - y 770.10 to 914.26
     - ``core_clk``
   * - south, west end
     - ``rx_clk``, ``rst_rx_n``, ``tx_clk``, ``rst_tx_n``
     - 4
     - x 116.15 to 118.91
     -
   * - south, middle
     - ``core_clk``, ``rst_core_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - x 1586.31 to 1621.27, ``core_clk`` at 1615.75
     -
   * - south, east end
     - ``reg_clk``, ``rst_reg_n``, ``reg_*``
     - 85
     - x 3112.59 to 3189.87
     - ``reg_clk``

Place the link layer on the west side and the DSP on the east side, because the port budgets below assume it.

Port budgets
------------

Every data port is registered inside the block. Input and output delays count from the mean clock arrival at the
block's registers of the port's clock. The SDC of each mode, as written with the views, names for every port the
register nearest that mean (``-reference_pin``), so your timer applies the budget as the block's sign-off run does.
In run r26 every port register in the functional mode lies within sign-off's window of that mean at all three
corners. The widest at ss_100C_1v60 are 0.251 ns for ``core_clk``, 0.438 ns for ``rx_clk``
(``u_rx_fifo.u_fifo.write_pointer[1]``, late), 0.359 ns for ``tx_clk`` and 0.320 ns for ``reg_clk``, against 0.5 ns
for the first three and 1.2 ns for ``reg_clk``. In the shift mode all 358 port registers lie within 1.2 ns of
``scan_clk``'s mean (worst 0.729 ns, at ss_100C_1v60).

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - period (ns)
     - input and output delay, max (ns)
   * - ``rx_*``, ``tx_*``
     - ``rx_clk``, ``tx_clk``
     - 16.0
     - 6.4
   * - ``dsp_in_*``, ``dsp_out_*``
     - ``core_clk``
     - 13.333
     - 6.7
   * - ``reg_*``
     - ``reg_clk``
     - 40.0
     - 18.0
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 13.333
     - 6.7
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``rx_clk``
     - 16.0
     - 6.4
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``tx_clk``, ``reg_clk``
     - 16.0, 40.0
     - 6.4, 18.0

Minimum delays are 0. The block is timed with a ``sky130_fd_sc_hd__buf_4`` driving each input and 10 fF on each
output. The four functional clocks are asynchronous to each other. Paths between them pass synchronizers and are
bounded to one ``core_clk`` period without a hold check, and the reset ports likewise.

In the shift mode every input is driven and every output strobed on ``scan_clk`` (40 ns) with 10 ns of input and
output delay, from the mean ``scan_clk`` arrival.

``dsp_out_ready`` has a ready latency of two cycles, because the block registers it before acting on it. The DSP
ports section of *Herat-SAR ports and registers* gives the protocol.

Clock insertion delay
---------------------

Each clock pin of the block drives a tree inside it. Your tree must treat the pin as a sink that already has the
insertion delay below, so that the block's registers see the clock when your registers on the other side of its
ports do. Use the mean register arrival, which the port budgets count from. The Liberty models carry the earliest
and latest arrival of each clock, without derate and with the SRAM clock pins included, as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on its pin.

.. list-table:: Register clock arrival in the functional mode (ns), run r26, late arrivals on the flow's extraction with 5% OCV
   :header-rows: 1

   * - clock
     - ss_100C_1v60 earliest, mean, latest
     - tt_025C_1v80 earliest, mean, latest
     - ff_n40C_1v95 earliest, mean, latest
   * - ``core_clk``
     - 3.510, 3.773, 4.199
     - 1.926, 2.065, 2.301
     - 1.278, 1.363, 1.520
   * - ``rx_clk``
     - 2.642, 2.809, 3.269
     - 1.444, 1.540, 1.803
     - 0.954, 1.019, 1.193
   * - ``tx_clk``
     - 2.918, 2.974, 3.354
     - 1.595, 1.629, 1.834
     - 1.066, 1.089, 1.224
   * - ``reg_clk``
     - 2.785, 3.129, 3.472
     - 1.543, 1.741, 1.929
     - 1.019, 1.151, 1.270

The OCV makes these arrivals about 5% later than the ones that the port budgets count from. Sign-off, without
derate, puts the mean ``core_clk`` register arrival at 3.592 ns at ss_100C_1v60 on run r26.

Run r26 meets the specification's 4.0 ns of ``core_clk`` insertion delay at ss_100C_1v60 and its 0.7 ns of skew
within each domain. The project's clock check, which times the tree without derate, reads 3.999 ns at the latest
clock pin, a register (``u_rx_core.u_dsp_out.issued[4]``). Aside from the scheduled offsets the ``core_clk`` skew is
0.657 ns, between 3.343 ns at ``u_segmenter.dsp_in_data_port[43]`` and that register. The other domains' skews are
0.597 ns for ``rx_clk``, 0.415 ns for ``tx_clk`` and 0.655 ns for ``reg_clk``, whose latest pin is
``u_reg_port.reg_rdata[1]`` (3.307 ns) behind a clock buffer that the clock slew mend added.

In the shift mode the mean ``scan_clk`` arrival is 4.434 ns at ss_100C_1v60, 2.435 ns at tt_025C_1v80 and 1.594 ns
at ff_n40C_1v95 (run r26, sign-off).

Scheduled offsets
-----------------

The tree inside the block carries offsets that you must keep. Leave the block's clock tree as delivered: do not
rebuild, resize or rebalance it, and time the block with propagated clocks on its own netlist and SPEF or on its
Liberty model. *Herat-SAR skew schedule* gives each offset with its reason.

.. list-table:: Run r26, project's clock check at ss_100C_1v60
   :header-rows: 1

   * - clock pins
     - scheduled
     - measured
   * - ``u_rx_core.u_buf_mgr.rbuf_b*.u_macro/clk1``, the six ``rbuf`` read ports
     - 1.0 ns before the mean of ``core_clk``'s other clock pins
     - 0.648 to 1.265 ns before it
   * - ``u_rx_core.u_ctx_engine.ctx_*.u_macro/clk0``, the two ``ctx`` write ports
     - 0.2 ns after the same mean
     - 0.181 (``ctx_hi``) and 0.149 ns (``ctx_lo``) after it

Both offsets are at SRAM clock pins inside the block, so no port register moves with them and the port budgets
are unchanged. The ``rbuf`` read ports are the earliest ``core_clk`` sinks, so they set the ``min_clock_tree_path``
arc of ``core_clk`` in the Liberty models. Both ``ctx`` write ports arrive inside the registers' spread, so the
latest register sets the ``max_clock_tree_path`` arc of ``core_clk`` (3.999 ns at ss_100C_1v60). Run r26 schedules
no other offset. The spread of the remaining ``core_clk`` registers, the DSP port registers among them, is part of
the clock arrivals above.

Resets
------

Each reset is active low and asynchronous on assertion, and each is released inside the block through a two-stage
synchronizer on its own clock, so the resets can be released in any order and at any time. Keep each clock running
while its reset is asserted and for at least four cycles after power-on reset, because the flushes between domains
wait for the far side's clock. At other times ``rx_clk``, ``tx_clk`` and ``reg_clk`` may stop and restart, and their
port pauses without loss. At power-on, assert all four resets, start the four clocks, keep the four resets asserted
together for at least 80 ns of running clocks, release the resets and wait for ``STATUS.ready``. After
``rst_core_n`` rises the block sweeps its context memory, and ``STATUS.ready`` rises at the 515th ``core_clk`` edge
after the rise (516th if the reset synchronizer resolves late), before which it accepts no traffic. What each reset
alone does at the ports is given in the Resets at the ports section of *Herat-SAR ports and registers*.

The main line's RTL carries the reset assertion change (*Herat-SAR design review*, Fourth review, case 7, and Sixth
review), and so do run r26 and release 1.5. The registers that decide a FIFO write, the beat behind it and the
register acknowledge take a reset aligned to their clock, so a reset asserted inside a capture window tears no word.
It shows at the ports in three ways (*Reset assertion and capture windows* in the plan's Resets section):

* ``reg_ack`` rises two ``core_clk`` cycles and 2 to 5 ``reg_clk`` cycles after the core carries out an access. An
  access in flight when ``rst_core_n`` asserts, which the core has not carried out or carried out less than one
  core cycle before the assertion, waits and is carried out once the core is ready, so a write takes effect after
  the reset and a read returns the value after the reset.
* The pending flag of each FIFO's write side is released with the aligned reset, one edge after the domain reset.
  After a long reset the receive FIFO's flush therefore ends at most 227 ns after ``rst_rx_n`` rises, and a flush of
  the transmit FIFO from the core side ends one ``core_clk`` cycle later than the domain reset alone would give. The
  bounds from assertion follow from the domain reset, because the flush request still rises at the first edge after
  assertion.
* ``cfg_local_id`` is cleared one or two ``core_clk`` edges after ``rst_core_n`` falls, not at once.

Releases 1.3 and earlier carry the limitation that the change closes, apart from releases 1.2 and 1.2.1, which lay
the change out on release 1.1's layout.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. No chain crosses a clock domain except chain 7, which
passes a lockup latch between its ``tx_clk`` and ``reg_clk`` parts.

.. list-table:: Scan chains, run r26
   :header-rows: 1

   * - chain
     - input and output
     - clock
     - flip-flops
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 1,448 or 1,449 each, 8,692 in all
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``rx_clk``
     - 660
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``tx_clk``, then ``reg_clk``
     - 196 and one lockup latch

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and the four resets at 1, and clock ``scan_clk`` at 25 MHz or
slower. Every clock mux then selects ``scan_clk``. Drive ``scan_in`` at most 10 ns after the ``scan_clk`` edge
at the block's mean arrival and strobe ``scan_out`` with 10 ns allowed before the next edge. Run r26 meets shift
setup with 14.261 ns to spare at ss_100C_1v60 and shift hold with 0.066 ns at ff_n40C_1v95 (sign-off), and the
project's scan shift simulation passes a pattern through each of the eight chains of its netlist. The capture
cycle, with ``scan_en`` at 0, is not a signed-off mode, so neither SDC times it. In functional mode tie
``scan_mode`` and ``scan_en`` to 0. The flow writes the chain order to ``build/herat_sar/scan/chains.json``.

Scan leaves every flip-flop at an arbitrary value, the flush handshakes between the clock domains included, and
in scan mode the reset synchronizers are held released, so nothing clears them. To return to functional mode, set
``scan_mode`` and ``scan_en`` to 0, and then, with the four functional clocks running, hold all four resets asserted
together for at least 80 ns, release them and wait for ``STATUS.ready``, as at power-on. A reset of one
domain alone after scan can leave a handshake waiting forever.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V. Both are pins on met5 only: horizontal straps at a
27.2 um pitch (78 ``VDD`` and 79 ``VSS`` straps in run r26's LEF) from x 10.12 to 3221.38 um, over met4 straps.
Connect your grid to the west and east ends of every met5 strap, where sign-off feeds the block. Signals stay on
met1 to met4, and the LEF obstructs those layers over the whole outline.

The specification allows a static drop of 3% (54 mV) per rail for the chip, and the block's drop adds to the
chip's. Run r26 drops 9.52 mV (0.529%) on ``VDD`` and 9.43 mV (0.524%) on ``VSS`` at full load, both worst at
``u_segmenter.stg_hi.u_macro`` (sign-off, the workload's full-load window at tt_025C_1v80, each SRAM counted at
4 mA). The rest, 44.5 mV (2.47%) on ``VDD`` and 44.6 mV (2.48%) on ``VSS``, is left for your grid up to the ends
of the straps.

Hold buffers
------------

The flow writes ``hold_buffers_by_clock.txt`` with the views. It times every hold buffer in both modes at
ff_n40C_1v95 and gives it to the mode with the smaller hold slack through it and to the clock that launches into it
there. The specification allows hold buffers under 8% of the standard-cell area.

.. list-table:: Hold buffers, run r26
   :header-rows: 1

   * - mode
     - clock
     - buffers
     - area (um2)
     - share of the cell area
   * - func
     - ``core_clk``
     - 154
     - 1,536.5
     - 0.21%
   * - func
     - ``reg_clk``
     - 31
     - 310.3
     - 0.04%
   * - func
     - ``rx_clk``
     - 74
     - 740.7
     - 0.10%
   * - shift
     - ``scan_clk``
     - 140
     - 1,401.3
     - 0.19%
   * - all
     -
     - 399
     - 3,988.8
     - 0.55% of 721,161.7 um2

Views
-----

``make finish views`` writes the views from the final database into ``build/herat_sar/final/``. The timing views
are written in one OpenROAD session per corner with only that corner loaded. ``make views-check`` reads every view
back and compares its timing with the sign-off run's (``SIGNOFF_DIR`` names that run's folder).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``herat_sar.gds``
     - layout with the cell and SRAM layouts merged
   * - ``herat_sar.v``, ``herat_sar_power.v``
     - final netlist without and with supply pins, without fill and tap cells
   * - ``herat_sar.lef``
     - abstract: size, signal pins, met5 supply pins, li1 to met4 obstructed over the whole outline
   * - ``herat_sar_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, functional mode
   * - ``herat_sar_<corner>.spef``
     - parasitics extracted with the kit's rules for the corner (maximum, nominal, minimum)
   * - ``herat_sar_func_<corner>.sdc``, ``herat_sar_shift_<corner>.sdc``
     - constraints of each mode with the reference pins resolved at the corner
   * - ``hold_buffers_by_clock.txt``
     - hold buffers by mode and clock, count, area and share of the standard-cell area

The timing models hold no derate, uncertainty or port delay: apply your own. Each gives a single clock-to-output
arc, the latest, so a hold check at your registers behind the block's outputs is optimistic on the model. Time hold
across the boundary on the netlist and SPEF. The written SDC names the SRAMs by the kit's Liberty library names
(``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``), which the SRAMs' typical view serves at every corner.

On run r26 the read-back (the script of ``make views-check``, which ``make signoff`` runs after the sign-off run)
finds all 16 views and gives the sign-off run's worst setup and hold slack in both modes at all three corners from
the netlist, the SPEF and the written SDC alone, within 0.005 ns (for example setup +0.346 ns in func mode at ss).
The models' setup and hold arcs equal the block's own timing at the ports compared, and their clock-to-output arcs
lie 0.013 to 0.027 ns later than the block's latest at ff. The clock-to-output arcs put the output wire as a lumped
load on its driver, so they come out later than the block's. On run r26 ``rx_ready`` can change 0.91 ns before its
model arc at ff (2.91 ns before it at ss), because its earliest path is much shorter than the latest one that the
arc gives. This is why hold across the boundary must be timed on the netlist.

Estimates
---------

The kit gives the SRAMs a typical view only, which the block reads at every corner with a 10% derate. These
figures rest on it and are estimates: the slack of every path into or out of an SRAM, among them the ``rbuf`` reads
and the context loop, the scheduled offsets' effect, every model arc whose path passes an SRAM, the power
and therefore the drop.
