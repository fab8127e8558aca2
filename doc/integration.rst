Herat-SAR integration notes
===========================

Herat-SAR is delivered as one flat hard block, ``herat_sar``, built in sky130hd with ``NUM_CLASSES`` = 4 for
75 MHz. This page gives what you need to place it in the chip and to connect and time its ports, clocks, resets,
supplies and scan. Every figure names the run that it comes from, and the figures are those of run r23 wherever
no other run is named. Run r23 is release 1.3, and it is signed off: its sign-off run from commit db81e70 ends
SIGNOFF PASS, every one of the project's own checks passes, the ``core_clk`` insertion delay included, and the
release bars pass at commit 1783ce5. The fourth review's case 7 is a known limitation of this release (see
Resets). If a later run replaces r23, take the figures again from that run's views. Figures on paths through the SRAMs rest on the kit's typical-only SRAM model and are
estimates (see Estimates below).

Outline and pins
----------------

The outline is fixed at RTL freeze. In run r23 the die is 3231.50 x 2165.12 um and the core lies 10.12 um inside
the east and west die edges and 10.88 um inside the north and south die edges. Pins are on met3 on the east and
west edges and on met2 on the south edge. Nothing is placed on the north edge. The table is read from run r23's
LEF, and every pin is where run r18 placed it.

.. list-table:: Pins by edge, run r23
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
In run r23 every port register in the functional mode lies within sign-off's window of that mean at all three
corners. The widest at ss_100C_1v60 are 0.231 ns for ``core_clk``, 0.482 ns for ``rx_clk``
(``u_rx_reset_sync.stage_second``, late), 0.338 ns for ``tx_clk`` and 0.295 ns for ``reg_clk``, against 0.5 ns for
the first three and 1.2 ns for ``reg_clk``. In the shift mode all 357 port registers lie within 1.2 ns of
``scan_clk``'s mean (worst 0.777 ns, at ss_100C_1v60).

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

.. list-table:: Register clock arrival in the functional mode (ns), run r23, late arrivals on the flow's extraction with 5% OCV
   :header-rows: 1

   * - clock
     - ss_100C_1v60 earliest, mean, latest
     - tt_025C_1v80 earliest, mean, latest
     - ff_n40C_1v95 earliest, mean, latest
   * - ``core_clk``
     - 3.532, 3.755, 4.083
     - 1.941, 2.060, 2.249
     - 1.280, 1.360, 1.480
   * - ``rx_clk``
     - 2.904, 3.001, 3.507
     - 1.591, 1.650, 1.947
     - 1.052, 1.092, 1.287
   * - ``tx_clk``
     - 2.899, 2.972, 3.355
     - 1.578, 1.622, 1.836
     - 1.053, 1.082, 1.225
   * - ``reg_clk``
     - 2.770, 3.029, 3.339
     - 1.540, 1.688, 1.866
     - 1.021, 1.119, 1.242

The OCV makes these arrivals about 5% later than the ones that the port budgets count from. Sign-off, without
derate, puts the mean ``core_clk`` register arrival at 3.575 ns at ss_100C_1v60 on run r23.

Run r23 meets the specification's 4.0 ns of ``core_clk`` insertion delay at ss_100C_1v60 and its 0.7 ns of skew
within each domain. The project's clock check, which times the tree without derate, reads 3.933 ns at the latest
clock pin, the write port of the context memory's low half (``u_rx_core.u_ctx_engine.ctx_lo.u_macro/clk0``), which
carries a scheduled offset. The latest register (``u_rx_core.u_dsp_out.release_tail[2]``) is at 3.889 ns. Aside
from the scheduled offsets the ``core_clk`` skew is 0.525 ns, between 3.363 ns at
``u_rx_core.u_dsp_out.mux_data[24]`` and that register. The other domains' skews are 0.575 ns for ``rx_clk``,
0.435 ns for ``tx_clk`` and 0.542 ns for ``reg_clk``.

In the shift mode the mean ``scan_clk`` arrival is 3.996 ns at ss_100C_1v60, 2.197 ns at tt_025C_1v80 and 1.446 ns
at ff_n40C_1v95 (run r23, sign-off).

Scheduled offsets
-----------------

The tree inside the block carries offsets that you must keep. Leave the block's clock tree as delivered: do not
rebuild, resize or rebalance it, and time the block with propagated clocks on its own netlist and SPEF or on its
Liberty model. *Herat-SAR skew schedule* gives each offset with its reason.

.. list-table:: Run r23, project's clock check at ss_100C_1v60
   :header-rows: 1

   * - clock pins
     - scheduled
     - measured
   * - ``u_rx_core.u_buf_mgr.rbuf_b*.u_macro/clk1``, the six ``rbuf`` read ports
     - 1.0 ns before the mean of ``core_clk``'s other clock pins
     - 1.018 to 1.280 ns before it
   * - ``u_rx_core.u_ctx_engine.ctx_*.u_macro/clk0``, the two ``ctx`` write ports
     - 0.2 ns after the same mean
     - 0.270 (``ctx_hi``) and 0.356 ns (``ctx_lo``) after it

Both offsets are at SRAM clock pins inside the block, so no port register moves with them and the port budgets
are unchanged. The ``rbuf`` read ports are the earliest ``core_clk`` sinks, so they set the ``min_clock_tree_path``
arc of ``core_clk`` in the Liberty models. The ``ctx_lo`` write port arrives 0.044 ns after the latest register, so
it sets the ``max_clock_tree_path`` arc of ``core_clk`` (3.933 ns at ss_100C_1v60), while the ``ctx_hi`` write
port arrives inside the registers' spread. Run r23 schedules no other offset. The spread of the remaining
``core_clk`` registers, the DSP port registers among them, is part of the clock arrivals above.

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

The main line's RTL has a known limitation at reset assertion (*Herat-SAR design review*, Fourth review, case 7),
and so does every layout built from it, run r23 included. When
``rst_rx_n`` falls inside the capture window of an ``rx_clk`` edge at which a beat is written into the receive FIFO,
or ``rst_core_n`` falls inside the capture window of a ``core_clk`` edge at which a beat is written into the
transmit FIFO or a register read loads its data, a register without reset can take some bits of the old value and
some of the new while its FIFO pointer or acknowledge toggle still steps. The side that is not in reset can then
use the torn word: the core reads a torn beat from the receive FIFO, the link receives a torn beat on ``tx_data``,
or the host reads a torn ``reg_rdata``. ``rst_tx_n`` and ``rst_reg_n`` alone tear nothing. It needs traffic at the
edge where the reset falls, so it cannot occur when you assert those resets only while the link and the host are
idle, or assert all four together at power-up as described above. The torn-word test (``make eco-reset-test``)
shows it on the main line's RTL, from which run r23 is built, in every one of its 16 runs of 40 to 60 resets aimed
at transfers. Run r23 does not carry the change that fixes it.

Release 1.4 is run r23's layout with the reset assertion change of ``eco/`` (*Herat-SAR design review*, Sixth
review) laid out as a functional change (run r24, see Release 1.4 below), and case 7 is no longer a limitation of
it: the registers that decide a FIFO write, the beat behind it and the register acknowledge take a reset aligned to
their clock, so a write and its pointer step either both happen or neither does, and the torn-word test passes on
the patched RTL (16 of 16 runs). Release 1.2 lays out the same change on release 1.1's layout. Both differ from the
main line's RTL at the ports in three ways (*Reset assertion and capture windows* in the plan's Resets section):

* A register access is acknowledged two ``core_clk`` cycles later. An access that the core carried out before a
  core reset, but did not acknowledge, is carried out again after the reset, so a write then takes effect after the
  reset and a read returns the value after the reset.
* A FIFO flush after a long reset ends one cycle of the reset side's clock later: 227 ns instead of 211 ns from the
  release of ``rst_rx_n`` for the receive FIFO, one ``core_clk`` cycle later for the transmit FIFO. The bounds from
  assertion do not change.
* ``cfg_local_id`` is cleared one or two ``core_clk`` edges after ``rst_core_n`` falls instead of at once.

The power-up sequence above, the 80 ns overlap and the scan protocol are unchanged.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. No chain crosses a clock domain except chain 7, which
passes a lockup latch between its ``tx_clk`` and ``reg_clk`` parts.

.. list-table:: Scan chains, run r23
   :header-rows: 1

   * - chain
     - input and output
     - clock
     - flip-flops
   * - 0 to 5
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``core_clk``
     - 1,447 or 1,448 each, 8,687 in all
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``rx_clk``
     - 659
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``tx_clk``, then ``reg_clk``
     - 196 and one lockup latch

To shift, hold ``scan_mode`` and ``scan_en`` at 1 and the four resets at 1, and clock ``scan_clk`` at 25 MHz or
slower. Every clock mux then selects ``scan_clk``. Drive ``scan_in`` at most 10 ns after the ``scan_clk`` edge
at the block's mean arrival and strobe ``scan_out`` with 10 ns allowed before the next edge. Run r23 meets shift
setup with 15.352 ns to spare at ss_100C_1v60 and shift hold with 0.057 ns at ff_n40C_1v95 (sign-off), and the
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
27.2 um pitch (78 ``VDD`` and 79 ``VSS`` straps in run r23's LEF) from x 10.12 to 3221.38 um, over met4 straps.
Connect your grid to the west and east ends of every met5 strap, where sign-off feeds the block. Signals stay on
met1 to met4, and the LEF obstructs those layers over the whole outline.

The specification allows a static drop of 3% (54 mV) per rail for the chip, and the block's drop adds to the
chip's. Run r23 drops 9.52 mV (0.529%) on ``VDD`` and 9.44 mV (0.524%) on ``VSS`` at full load, both worst at
``u_segmenter.stg_hi.u_macro`` (sign-off, the workload's full-load window at tt_025C_1v80, each SRAM counted at
4 mA). The rest, 44.5 mV (2.47%) on ``VDD`` and 44.6 mV (2.48%) on ``VSS``, is left for your grid up to the ends
of the straps.

Hold buffers
------------

The flow writes ``hold_buffers_by_clock.txt`` with the views. It times every hold buffer in both modes at
ff_n40C_1v95 and gives it to the mode with the smaller hold slack through it and to the clock that launches into it
there. The specification allows hold buffers under 8% of the standard-cell area.

.. list-table:: Hold buffers, run r23
   :header-rows: 1

   * - mode
     - clock
     - buffers
     - area (um2)
     - share of the cell area
   * - func
     - ``core_clk``
     - 161
     - 1,611.5
     - 0.22%
   * - func
     - ``rx_clk``
     - 72
     - 720.7
     - 0.10%
   * - shift
     - ``scan_clk``
     - 181
     - 1,806.7
     - 0.25%
   * - all
     -
     - 414
     - 4,139.0
     - 0.57% of 726,414.2 um2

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

On run r23 the read-back (the script of ``make views-check``, which ``make signoff`` runs after the sign-off run)
finds all 16 views and gives the sign-off run's worst setup and hold slack in both modes at all three corners from
the netlist, the SPEF and the written SDC alone, within 0.005 ns (for example setup +0.134 ns in func mode at ss).
The models' setup and hold arcs equal the block's own timing at the ports compared, and their clock-to-output arcs
lie 0.011 to 0.027 ns later than the block's latest at ff. The clock-to-output arcs put the output wire as a lumped
load on its driver, so they come out later than the block's. On run r23 ``rx_ready`` can change 0.90 ns before its
model arc at ff (2.95 ns before it at ss), because its earliest path is much shorter than the latest one that the
arc gives. This is why hold across the boundary must be timed on the netlist.

Release 1.4
-----------

Release 1.4 is run r24: run r23's final layout with the reset assertion change laid out as a functional change
(*Run r24: the reset assertion change on run r23's layout*). ``make functional-eco-views`` writes its views into
``build/herat_sar/functional_eco/final/``, with the scripts and file names of the Views section, one corner a
session. The change's sign-off configuration freezes the ports, pins, pin order, outline, the place of every
released cell and the clock tree, and sign-off found no change to any of them. The abstract LEF, the pins by edge,
the supply straps, the feed points and the port budgets above therefore hold for release 1.4 as well. What differs:

* Reset assertion: see Resets. Case 7 is no longer a limitation of release 1.4.
* Scan: the four new registers join the chains beside a register of their clock. Chains 0 to 5 hold 1,447 to 1,450
  flip-flops each, 8,690 in all, and chain 6 holds 660.
* Clock arrivals move by at most 0.018 ns. With the new register on the ``rx_clk`` tree, the latest ``rx_clk``
  register, ``u_rx_reset_sync.stage_first``, arrives 0.017 ns later on the project's clock check (3.357 against
  3.340 ns at ss_100C_1v60, no derate), and ``rx_clk``'s skew grows from 0.575 to 0.586 ns:

  .. list-table:: Register clock arrival in the functional mode (ns), run r24, late arrivals on the flow's extraction with 5% OCV
     :header-rows: 1

     * - clock
       - ss_100C_1v60 earliest, mean, latest
       - tt_025C_1v80 earliest, mean, latest
       - ff_n40C_1v95 earliest, mean, latest
     * - ``core_clk``
       - 3.533, 3.758, 4.085
       - 1.942, 2.061, 2.248
       - 1.281, 1.361, 1.481
     * - ``rx_clk``
       - 2.910, 3.009, 3.525
       - 1.595, 1.655, 1.957
       - 1.055, 1.095, 1.294
     * - ``tx_clk``
       - 2.899, 2.972, 3.356
       - 1.578, 1.622, 1.836
       - 1.053, 1.082, 1.225
     * - ``reg_clk``
       - 2.770, 3.028, 3.339
       - 1.540, 1.687, 1.866
       - 1.021, 1.119, 1.242

* The project's clock check passes on the change's database: ``core_clk`` insertion delay 3.934 ns at the
  ``ctx_lo`` write port (3.933 in run r23), mean 3.578 ns, and skews of 0.525 ns for ``core_clk``, 0.586 for
  ``rx_clk``, 0.435 for ``tx_clk`` and 0.542 for ``reg_clk``. The eight scheduled offsets measure as in run r23
  within 0.001 ns, and the skew schedule is unchanged.
* Hold buffers: 414, as in run r23, with 4,129.0 um2, 0.57% of 727,823.0 um2. By the mode and clock of their
  smallest slack, 168 are in the functional mode on ``core_clk``, 72 on ``rx_clk`` and 174 in the shift mode on
  ``scan_clk``. Two of run r23's hold buffers on changed nets were sized to ``buf_2`` by the change's repair.
* Timing, at sign-off of the change's configuration: setup +0.133 ns (func, ss, ``link_valid`` to the ``cg_rx``
  gate, +0.134 in run r23) and hold +0.054 ns (shift, ff, +0.057 in run r23), met in both modes at all three
  corners; no pin over its slew, capacitance or fanout limit; static drop 0.529% on ``VDD`` and 0.524% on ``VSS``.

Estimates
---------

The kit gives the SRAMs a typical view only, which the block reads at every corner with a 10% derate. These
figures rest on it and are estimates: the slack of every path into or out of an SRAM, among them the ``rbuf`` reads
and the context loop, the scheduled offsets' effect, every model arc whose path passes an SRAM, the power
and therefore the drop.
