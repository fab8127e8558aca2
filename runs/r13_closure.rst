Run r13: power-up clear, fed SRAM clocks and the engineering change stage
=========================================================================

The whole flow from synthesis, then ``make signoff``, from a clean checkout: RTL of commit 6c1a214, flow of commit
1c7ece9, skew schedule of commit a0ecacc, and the sign-off run at commit 3dd5bf6, whose RTL, flow and constraints
are those of 1c7ece9. It is the third run on the misses of run r11 after r11 itself and r12, and the first with the
engineering change stage in the chain to GDS. Two starts stopped at the global route before a database was
saved: the first by hand, to add the ``ctx`` write offset (see Clock tree), and the second with one unit of
overflow left after 20 rounds of rip-up.

What changed against r12
------------------------

* RTL: each flush acknowledge is held at 0 while both sides of its crossing are in reset, seen through a new
  synchronizer of the far reset. The power-up test passes 200 of 200 random draws, where r12's RTL failed 10.
* Clock tree: each SRAM clock pin has a feed buffer beside its gate that drives the wire to the pin's buffer, in
  place of one buffer for all the pins of a gate. Clock wire is estimated with met2 and met3 values. Leaf nets over
  300 um are split by 150 um squares. ``rx_clk``, ``tx_clk`` and ``reg_clk`` are delayed as a whole towards
  ``core_clk``'s mean for the shift-mode port window.
* Skew schedule: the ``ctx`` port 0 (write) pins 0.2 ns after the registers' mean.
* Global route: up to 50 rounds of rip-up.
* The engineering change stage runs on the extracted detailed route, without clock tuning, and feeds finish.
* Route, detailed route and the engineering change stage run on twelve threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min
     - 56,039 cells (r12: 55,924)
   * - placement, timing driven
     - 15 min
     -
   * - scan
     - 1 min
     - eight chains
   * - clock tree and repair
     - 6 min
     - 83 buffers split 26 leaf nets; 117 ``core_clk`` delay buffers (r12: 69) and 12 domain delay buffers; setup
       +0.086 ns, hold at ff +0.096 ns on estimated wires; 352 hold buffers
   * - global route and repair
     - 22 min
     - no overflow after 22 rounds of rip-up; setup -1.013 ns before repair (the ``ctx`` writes) and -0.417 ns
       after (70 endpoints)
   * - antenna repair on the global route
     -
     - 1,013 nets over the rule in the first round (r12: 904), 546 jumpers on 524 nets, 2,387 diodes over five rounds
   * - detailed route
     - 35 min
     - no violation after the last pass; 86 antenna nets after the first route and none after the second; 4.22 m of
       wire (met1 1.69 m, met2 1.34 m, met3 0.99 m, met4 0.20 m)
   * - engineering change
     - 24 min
     - see below
   * - finish and views
     - 4 min, and about 10 min for the three corners side by side
     - GDS, netlists, LEF; SPEF, SDC and Liberty at three corners

Clock tree
----------

The trial of the new tree stage on r12's scan database reached the global route with the ``ctx`` writes missing
by 0.519 ns after repair. The path report showed the ``ctx_lo`` port 0 clock 0.5 ns before the launching
registers, while the loop's read on port 1 had 4.565 ns to spare. Port 0 of the context memory only writes, so a
late clock there costs the reads nothing. The skew schedule now holds the ``ctx`` port 0 pins at 0.2 ns after the
mean, within the 0.7 ns that the plan's Scheduled offsets section leaves for a late offset. On r13's route the
``ctx`` writes are the worst setup path still, at +0.043 ns after the engineering change.

Delays by root at ss_100C_1v60 on the detailed route's extraction, without on-chip variation
(``scripts/clock_tree_delays.py``):

.. code-block:: text

   root                          sinks   root   leaf driver min mean max   sink min mean max   levels
   cg_buf.u_gate                  3567  1.703         3.300 3.740 4.078   3.300 3.741 4.081      4-7
   cg_count.u_gate                 736  1.399         3.531 3.622 3.694   3.532 3.623 3.697      6-6
   cg_out.u_gate                   605  1.704         2.613 3.536 3.944   2.613 3.540 3.945      2-7
   cg_reg.u_gate                   265  1.398         3.580 3.646 3.690   3.580 3.648 3.693      6-6
   cg_rx.u_gate                    817  1.579         3.557 3.752 4.095   3.558 3.753 4.098      4-8
   cg_sched.u_gate                 937  1.523         3.439 3.685 4.116   3.440 3.686 4.116      4-9
   cg_seg.u_gate                   409  1.492         3.589 3.729 3.798   3.589 3.732 3.802      7-9
   cg_tx_fifo.u_gate              1104  1.414         3.602 3.662 3.712   3.602 3.663 3.714      5-5
   core_clk_ungated_buffer         267  2.388         3.376 3.665 4.304   3.377 3.672 4.306      2-4

.. list-table:: Insertion and skew at ss_100C_1v60 (registers and unscheduled SRAM pins, no OCV)
   :header-rows: 1

   * - domain
     - r11, final layout
     - r12, extracted route
     - r13, extracted route
   * - ``core_clk``
     - 3.392 to 4.727 ns, skew 1.335
     - 2.897 to 4.052 ns, skew 1.155
     - 3.225 to 4.306 ns, skew 1.081
   * - ``reg_clk``
     - skew 0.722
     - 2.079 latest, skew 0.178
     - 3.023 latest, skew 0.378
   * - ``rx_clk``
     - skew 0.368
     - 2.757 latest, skew 0.474
     - 2.888 latest, skew 0.665
   * - ``tx_clk``
     - skew 0.501
     - 1.826 latest, skew 0.195
     - 3.265 latest, skew 0.456
   * - clock pins over 0.2 ns of slew at ss, flow's extraction
     - 
     - 225, slowest 0.805 ns (an ``rbuf`` port 1 pin)
     - 78, slowest 0.316 ns (``u_reg_reset_sync.stage_first``)

The feeds and the leaf splits did what they were for: the SRAM clock pins no longer lead the slew list, and the
clock pins over 0.2 ns at ss fell from 225 to 78. The insertion delay rose instead, for two causes.

* The tree stage's balancing read met2 and met3 values for every clock wire. The ungated registers' subtree looked
  early there, and got about 0.5 ns of delay buffers ahead of ``core_clk_ungated_buffer`` (its output arrives at
  2.388 ns, against 1.887 ns in r12). Extracted, that subtree is the latest (4.306 ns at
  ``u_rx_core.u_scanner.scan_index[1]``), because its 267 registers lie all over the die and its own spread is
  0.93 ns. Balancing by subtree root cannot mend a spread inside a subtree.
* The feed buffers load each root gate more, and the root gates' outputs arrive 0.1 to 0.15 ns later than in r12.

The ``core_clk`` mean moved from 3.356 ns to 3.698 ns, and with it the whole domain. The next tree therefore has
to split the ungated registers by place, like the gated ones, into regions small enough that one tree from each
region's centre ends within the window, and it has to balance on a wire estimate checked against the extraction
for the leaves and the branches apart. The estimate on met2 and met3 is right on average but wrong for both.

Engineering change stage
------------------------

The stage repairs slew, capacitance, setup and hold in both modes on the extracted route and routes only the
changed nets again. It no longer touches the clock tree: a trial on r12's route that split slow clock loads and
balanced again on extracted delays moved ``core_clk``'s registers from 2.90 to 4.05 ns to 3.90 to 4.90 ns, because
balancing only adds delay, and left hold at ff 0.044 ns short.

The router's stop on DRT-1231 had this cause. The reset pin of an ``sdfrbp_2`` in R0 or MX runs 55 nm past a gcell
line wherever the cell starts 10.12 um before one (77 registers on r12), and every access point of the pin lies
before the line. A reset wire that the first route cut on the line over that bar stopped the route in the router's
worker beyond it, on a net that the change never touched. The stage routes again every kept net whose wire ends
cut on a gcell line over one of its own pins (two nets on r13), and if the router still stops on DRT-1231 it takes
the named nets' wires off and routes again, up to four times. Neither the trial on r12 nor r13 met DRT-1231.

.. list-table::
   :header-rows: 1

   * - figure
     - r12 route
     - stage on r12's route, six threads
     - r13 route
     - stage on r13's route
   * - setup, func, ss_100C_1v60
     - +0.417 ns
     - +0.429 ns
     - +0.021 ns
     - +0.043 ns
   * - hold, ff_n40C_1v95, func and shift
     - +0.025 and +0.031 ns
     - +0.060 and +0.060 ns
     - +0.034 and +0.033 ns
     - +0.060 and +0.060 ns
   * - pins over the slew limit at ss
     - 254
     - 117
     - 329
     - 111
   * - repair
     -
     - 73 resized, 55 buffers, 3 hold buffers
     -
     - 85 resized, 43 buffers, 6 hold buffers
   * - nets routed again
     -
     - 295 and one kept net cut over its own pin
     -
     - 290 and two
   * - detailed route of the change
     -
     - 2,078 violations after the first pass, 0 after the fifth; 4 antenna nets, 4 diodes
     -
     - 0 violations; 3 antenna nets, 3 diodes, then none
   * - time
     -
     - 36 min
     -
     - 24 min

The stage's repair found 191 slew violations on r13 and reported none left, where the stage's own report on the
extraction, just before, listed 329, and the extraction of its route lists 111. The repair therefore did not time
the nets that it left on the extraction. The worst pin, ``_76517_/A2`` (1.182 ns, 1.344 ns before the stage), is on
``net14440``, a ``clkbuf_16`` driving ten loads about 580 um away, a net that the stage never changed. Slew stays
open after this run, and the stage's repair has to be made to read the extraction for every net it does not
change. A trial on r13's routed database with the resizer's parasitics source set to ``detailed_routing`` in place
of ``placement`` (the extraction for nets the repair has not changed) stopped in ``repair_design`` with RSZ-0074:
that source estimates a changed net from the global route, and the stage's incremental global route holds none
for ``net13091``. The stage as committed keeps ``placement``.

Sign-off
--------

``make -j3 signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout, as above. The sign-off run took
50 minutes, DRC 50 of them, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN herat_sar (not signed off): 25 passed; open: mutants, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels, faults, record
   fail slew/func/ss_100C_1v60: 111 pins over; worst _76517_/A2 1.182 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 13 pins over; worst _76517_/A2 0.808 ns (at most 0.5)
   fail slew/func/ff_n40C_1v95: 10 pins over; worst _76517_/A2 0.5692 ns (at most 0.5)
   fail port_skew/func/ss_100C_1v60/rx_clk: 0.57261 ns (at most 0.5), u_rx_port.beat_valid$_DFF_PN0_/CLK at 2.227,
        mean 2.799; 14 of 87 port registers over
   fail slew/func/tt_025C_1v80: 212.49 ps (at most 150), u_reg_reset_sync.stage_first$_DFF_PN0_/CLK; 25 of 9543
        pins over
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Every failing item stands in the pending list, so the verdict is OPEN, not FAIL. The shift-mode rows repeat the
functional ones. Crossings (with the new reset synchronizers declared) and placement, which failed the release run
on r12, pass.

.. list-table:: Sign-off figures, r12 release run and r13
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup, worst, both modes and corners
     - +0.417 ns (func, ss)
     - +0.043 ns (func, ss, a ``ctx_lo`` write)
   * - hold, worst
     - +0.031 ns (shift, ff)
     - +0.060 ns (func and shift, ff)
   * - clock pins over 150 ps at tt
     - 151 of 9,533, worst 324 ps
     - 25 of 9,543, worst 212 ps
   * - port registers outside their window
     - 2 of 189 ``core_clk`` (func), 30 of 357 (shift)
     - 14 of 87 ``rx_clk`` (func)
   * - pins over 0.5 ns of slew, ss / tt / ff
     - 254 / 40 / 10
     - 111 / 13 / 10
   * - IR drop, VDD and VSS
     - 0.49% and 0.48%
     - 0.50% (8.93 mV) and 0.49% (8.85 mV)
   * - mutants, all and control draws
     - 26 of 30, 15 of 20
     - 25 of 30 (open, see below), 14 of 20
   * - cells synthesized; standard-cell area; wire
     - 55,924; 715,676 um2; 4.20 m
     - 56,039; 719,635 um2; 4.22 m

The project's checks on the final database pass but for the clock check: ``core_clk`` skew 1.085 ns and
insertion delay 4.310 ns at ``u_rx_core.u_scanner.scan_index[1]`` (mean 3.697 ns). ``reg_clk`` (0.378 ns),
``rx_clk`` (0.665 ns) and ``tx_clk`` (0.450 ns) skews pass, and the eight offsets are within 1.5 ns (``rbuf`` port
1 -0.856 to -1.085 ns, ``ctx`` port 0 +0.012 and +0.104 ns). Idle power is 6.2% of full load (3.111 against
49.991 mW), hold buffers 415 (0.58% of the standard-cell area), all eight scan chains flush, no control output is
unknown after reset, the outline and the feed points pass, and the mutant proofs hold. The views' read-back gives
sign-off's worst slack within 0.005 ns.

The ``rx_clk`` port-register window is new. The leaf splits and the domain's delay after its mux widened
``rx_clk``'s spread from 0.474 to 0.665 ns. The ungated ``rx_clk`` subtree (29 registers, ``u_rx_port.beat_valid``
among them) starts at 2.22 ns while the FIFO's gated subtree ends at 2.89 ns, and the balancing left the ungated
subtree alone because its latest register was within a quarter of the window of the domain's latest.

The mutant draw of the RTL with the power-up clear catches 25 of 30. Survivor 4 is new: it reduces the register
file's clear to the core reset alone, which no test at the ports can see (*Herat-SAR design review*, Fifth
review). Survivors 3 and 11 are proved to change no output by ``make proofs``, but the sign-off proof runs under a
fixed 20 s CPU limit, the same with ``patience`` at 4 and at 40 (a run of the mutants alone at 40 read
``prlimit --cpu=20``), and counts neither. Counted as equivalent they leave 25 of 28 (89.3%). The item stands in
the pending list as a tool row.

What was not run
----------------

``signoff run --release`` was not run, since items are open. The ``rx_clk`` port window, the remaining slew and
the ``core_clk`` tree had no fourth attempt.
