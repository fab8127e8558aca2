Run r14: the engineering change stage on the extraction
=======================================================

Run r14 keeps run r13's layout up to the detailed route (RTL of commit 6c1a214, flow of commit 1c7ece9) and runs
the rewritten engineering change stage of commit f860a85, then finish, the views and the whole sign-off run:
``make -j3 signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit f860a85 with r13's stage
databases, which ``make`` keeps because their inputs' content is unchanged. It is the fourth run on the misses of
run r11. Five trials of the stage on r13's routed database came first, and two starts of r14 were stopped by hand.

Why the repair left slow pins
-----------------------------

The r13 record put the 111 slew misses left after its engineering change stage down to the repair reading
placement estimates. A test on r13's routed database shows otherwise. With the route stage's SPEF read and no
parasitics source set, ``repair_design`` warns EST-0027, finds 193 nets with slow pins (r13's stage found 191) and
repairs 135 of them, and 114 of the 329 slow pins stay slow on the extraction:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 193 slew violations.
   [INFO RSZ-0039] Resized 87 instances.
   [INFO RSZ-0038] Inserted 44 buffers in 135 nets.
   slow pins on the extraction: 329 before, 114 after

Of the 114, 68 are on clock nets, which the repair leaves alone: the trunk from the ``core_clk`` mux buffer to the
root gates (13 pins, 1,083 um), the feeds to the SRAM clock pins (up to 2,476 um), the wires from region buffers
to their trees, and some leaf nets. The other 46 are on nets of the resizer's own buffers (``place`` and ``wire``
instances), most of them two-pin nets of 500 to 900 um, and r13's worst pin is on a ``clkbuf_16`` that drives ten
loads 580 um away. The repair sizes a buffer by its own wire estimate, which sees no need on these nets, while the
router took them on met1 and met2. The parasitics source was not the cause.

What the stage does now
-----------------------

* Each net with an input pin over 0.45 ns at ss, and each clock net with a register clock pin over 0.19 ns (about
  0.13 ns at tt, against sign-off's 150 ps), gets a repeater on the line from its driver to the slow pins, 250 um
  before them. A signal net gets more repeaters 600 um apart towards its driver. A clock net longer than 900 um
  gets as few as keep each piece within 900 um, evenly apart, since each one delays every sink below it.
* The ungated ``rx_clk`` subtree, which holds the link's port registers, is delayed with ``clkbuf_2`` cells until
  its mean is within 0.15 ns of the FIFO subtree's (three cells on r13's route, 2.471 to 2.928 ns against
  2.943 ns).
* ``core_clk`` is balanced on the extraction. A region whose latest register ends after 4.1 ns (derated, 3.9 ns
  without derates) sheds buffers of the delay chain that the tree stage put ahead of it, and a leaf whose registers
  all arrive before a 0.63 ns window gets a ``clkbuf_2`` ahead of its driver. The window hangs from the latest
  region that has no chain, but from no later than 0.15 ns past the target.
* The nets that these edits make are estimated from placement before the repairs, and every clock tree net is
  held ``dont_touch`` while the repairs run.
* The stage routes and extracts the change, and when a setup, hold, slew or clock-pin miss is left it runs a
  second round of repeaters and repairs on that extraction.

Trials
------

.. list-table::
   :header-rows: 1

   * - start
     - what it ran
     - result
   * - trial 1
     - repeaters, the ``rx_clk`` subtree, repairs without a parasitics source
     - stopped after legalization with a Tcl error, ``can't read "crossingsach"``, in the loop that finds kept nets
       cut over their own pins, a loop that r13's stage ran unchanged
   * - trial 2
     - and ``core_clk`` balancing (5 chain buffers out, 144 leaf delay buffers)
     - extracted ``core_clk`` registers 3.682 to 4.661 ns derated, where the balancing had predicted 3.681 to
       4.305 ns. The latest registers sat behind a ``buf_16`` that the slew repair had put on a ``cg_rx`` leaf net,
       and a repeater whose load list held its own driver's output had made loops. Setup +0.109 ns, hold at ff
       -0.036 ns on 9 endpoints, 64 slow pins, the worst at the input of a repeater 1,181 um from its driver
   * - trial 3
     - repeaters chained 600 um apart on every net, the load list fixed
     - stopped in the repeater step with a Tcl error, ``can't read "iterm"``, on a variable set one line earlier
   * - trial 4
     - and upsizing of the tree buffers above late leaves
     - ``core_clk`` 3.618 to 4.894 ns before balancing: the chained repeaters on the trunk and the feeds made
       the domain later. Stopped by hand
   * - trial 5
     - clock repeaters 800 um apart
     - the balancing hung its window from a chainless region at 4.719 ns and asked for 1,096 leaf delay buffers.
       Stopped by hand before routing
   * - r14, first start (commit fdaf00a)
     - repeaters and the ``rx_clk`` subtree, no balancing, repairs without a parasitics source
     - first round: setup -0.026 ns, a repair buffer driving 0.19 pF against its 0.081 pF limit and a scan enable
       tree buffer at 3.531 ns of slew behind it, and ``core_clk`` 3.641 to 5.027 ns derated, with two repeaters
       on the trunk. Stopped by hand
   * - r14, second start (commit 8f0812c)
     - edits estimated before the repairs, clock repeaters evenly apart
     - stopped by hand after a minute to add the balancing
   * - r14 (commit f860a85)
     - as described above
     - see below

The two Tcl errors name variables that had just been set, in loops that other starts ran without fault. Their
cause was not found, and the stage may stop the same way again. It now prints the Tcl stack when a round stops.

The stage on r13's route
------------------------

The stage of commit f860a85 ran two rounds on r13's route, on twelve threads, in 70 minutes. The first round delayed
the ungated ``rx_clk`` subtree with three ``clkbuf_2``, put 81 repeaters on 83 nets, took 10 delay buffers out of
the chains ahead of late ``core_clk`` regions and put 99 delay buffers ahead of early leaves, and repaired 74 nets
for slew and 27 hold endpoints. It routed 557 nets again, with 23 antenna nets in the first pass and none after
two rounds of diodes. Its extraction left 59 slow pins and a hold miss of 0.009 ns on three endpoints at ff, so a
second round put 15 repeaters on 17 nets and 27 hold buffers in, and routed 105 nets again.

.. code-block:: text

   eco: core_clk before balancing 3.405 to 4.491 ns (derated), target 4.100, window 0.630
   eco: core_clk after the chains 3.396 to 4.491 ns; leaves balanced below 4.250 ns
   eco: core_clk leaf pass 2: 7 leaves delayed, 3.622 to 4.491 ns
   eco: round 1: setup 0.058 ns, hold -0.009 ns, 118 slew misses, 0 clock pins over 0.2 ns
   eco: round 2: setup 0.183 ns, hold 0.041 ns, 56 slew misses, 0 clock pins over 0.2 ns

The slew misses count both modes. The figures below are the stage's own extraction at ss_100C_1v60 with the SDC's
derates, where the ``core_clk`` arrivals are 5% above the project check's.

.. list-table::
   :header-rows: 1

   * - figure
     - r13 route
     - r13 stage
     - r14, round 1
     - r14, round 2
   * - setup, func, ss
     - +0.021 ns
     - +0.043 ns
     - +0.058 ns
     - +0.183 ns
   * - hold, ff, both modes
     - +0.034 ns
     - +0.060 ns
     - -0.009 ns
     - +0.041 ns
   * - slow pins at ss, func
     - 329
     - 111
     - 59
     - 28
   * - register clock pins over 0.2 ns at ss
     - 78
     - 
     - 0
     - 0
   * - ``core_clk`` registers, derated
     - 3.386 to 4.521 ns
     - 3.385 to 4.525 ns
     - 3.608 to 4.419 ns
     - 3.608 to 4.609 ns
   * - hold buffers
     - 
     - 415
     - 
     - 463 (0.64% of the cell area)

The first round's balancing held on the extraction: it predicted 3.622 ns for the earliest register and the
extraction read 3.608 ns. The second round's repeaters on clock nets moved some leaves later, and no balancing
follows them. The 28 pins still over at ss lie on two clock tree nets, ``clkbuf_2_0__f_cg_rx_u_gate_buffer_region_1``
and a first-round repeater's net above 13 ``cg_reg`` leaf buffers, each driving 12 or 13 ``clkbuf_16`` inputs. A
repeater does not mend them, since their load is the leaf buffers' inputs rather than the wire, and the second
round's repeater on the ``cg_reg`` net only added a level. Splitting such a net needs a second driver beside the
first, which the stage does not make yet.

Correction, read after this run: the load of the ``cg_rx`` net is mostly wire, not the leaf buffers' inputs. A
reading of the net on r14's layout gave 0.275 pF of wire in its 0.36 pF, to two leaf buffers 500 to 650 um east of
the others. The repeaters' failure to mend it is therefore a matter of where they stand and whom they drive, since
a repeater that takes every load leaves the long wire on one driver.

Sign-off
--------

``make -j3 signoff THREADS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit f860a85 ended SIGNOFF FAIL:
26 checks passed, electrical was open, and clocks failed only on the pending list's ``herat_sar:clocks`` row, which
nothing failed under any more. With the pending list brought to r14, ``make -j3 signoff THREADS=12
"SIGNOFF_ARGS=--record -v"`` ran again from a clean checkout of commit 159e0b4 on the same stage databases:

.. code-block:: text

   SIGNOFF OPEN herat_sar (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt,
   levels, faults, record
   fail slew/func/ss_100C_1v60: 28 pins over; worst clkbuf_leaf_34_cg_rx_u_gate_buffer_region_1_net/A 0.5728 ns
        (at most 0.5)
   pass slew/func/tt_025C_1v80: 123.38 ps (at most 150), u_tx_port.tx_data[46]$_DFFE_PN0P_/CLK; 0 of 9543 pins over
   pass port_skew/func/ss_100C_1v60/rx_clk: 0.49125 ns (at most 0.5), u_rx_reset_sync.stage_second$_DFF_PN0_/CLK
        at 3.314, mean 2.822; 0 of 87 port registers over
   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

.. list-table:: Sign-off figures, r13 and r14
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup, worst, both modes and corners
     - +0.043 ns (func, ss, a ``ctx_lo`` write)
     - +0.183 ns (func, ss, a ``ctx_hi`` write)
   * - hold, worst
     - +0.060 ns (ff, both modes)
     - +0.041 ns (ff, both modes)
   * - clock pins over 150 ps at tt
     - 25 of 9,543, worst 212 ps
     - none, worst 123 ps
   * - port registers outside their window
     - 14 of 87 ``rx_clk`` (func)
     - none; ``rx_clk`` widest 0.491 ns against 0.5
   * - pins over 0.5 ns of slew, ss / tt / ff
     - 111 / 13 / 10
     - 28 / 0 / 0
   * - mutants, all and control draws
     - 25 of 30, 14 of 20
     - 26 of 30, 14 of 20
   * - IR drop, VDD and VSS
     - 0.50% and 0.49%
     - 0.50% (8.94 mV) and 0.49% (8.86 mV)
   * - standard-cell area; hold buffers; wire
     - 719,635 um2; 415; 4.22 m
     - 723,280 um2; 463; 4.22 m

The mutant score comes from the bench's two new phases, which drive a chain join on every cell of the receive
buffer and then fill all 96 cells, and catch survivor 29. ``make proofs`` proves survivor 15 (the ``cg_rx_fifo``
reset term) equivalent as well; the sign-off proof still stops at its 20 s CPU limit, tried again with signoff
1.6d. The project's checks pass but for the clock check: ``core_clk`` skew 0.953 ns (3.437 ns at
``u_rx_core.u_dsp_out.mux_data[45]`` to 4.390 ns at ``u_tx_sched.r_kind[0]``) and insertion delay 4.398 ns at the
scheduled ``ctx_lo`` port 0 pin. ``reg_clk`` (0.446 ns), ``rx_clk`` (0.588 ns) and ``tx_clk`` (0.444 ns) pass, and
the eight offsets are within 1.5 ns, but the repeaters on the feeds moved the ``rbuf`` port 1 pins of ``b0_hi``
and ``b2_hi`` to -0.498 and -0.425 ns (planned -1.0) and the ``ctx_lo`` port 0 pin to +0.671 ns (planned +0.2).
Idle power is 6.4% of full load, and the views' read-back passes within 0.005 ns.

What is left, and what was not run
----------------------------------

* The 28 slow pins need a second driver on each of the two clock nets, placed among the loads it takes over.
* The ``core_clk`` tree is the fourth attempt's best skew (0.953 ns against r13's 1.085) but not its best
  insertion delay (4.398 ns against r12's 4.052). The latest regions have no chain to shed, so making them
  faster needs the tree stage, and the second round's clock repeaters need balancing after them.
* The ``rx_clk`` port window passes by 9 ps: its widest register is now a late one, after the three delay cells.
* The Tcl errors of trials 1 and 3 were not explained.
* ``signoff run --release`` was not run, since an item is open. The global route, the tree stage and everything
  before them are r13's and were not run again.
