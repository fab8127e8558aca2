Run r23: clock nets split in the third round
============================================

Run r23 keeps run r22's layout through the engineering change stage's second round and runs that stage's third
round with commit 406d8bd. It answers the cause that r22's record left: the third round's repeaters on the
second round's slow clock nets each put a level ahead of 21 to 24 leaf buffers, and the latest ``core_clk``
register moved from 4.192 to 4.406 ns (derated). Run r23 is the first layout that passes every sign-off check and
every project check.

The change
----------

In the third round a slow clock net is split between its buffer and a copy of that buffer on the same input net,
placed at the centre of the farther half of its loads (``split_clock_net``). The copy adds no level, so the arrivals
that the second round's extraction measured keep their structure. Signal nets get repeaters as before, and the
first two rounds are unchanged.

The four slow clock nets of r22's second round, and the one signal net, got:

.. code-block:: text

   eco: eco_repeater_net_232289 (clock, 25 loads, 117 um): split, eco_split_1 drives 4 of 25 loads from 685 um away
   eco: eco_repeater_net_332291 (clock, 21 loads, 73 um): split, eco_split_2 drives 9 of 21 loads from 294 um away
   eco: eco_repeater_net_832297 (clock, 23 loads, 117 um): split, eco_split_3 drives 11 of 23 loads from 437 um away
   eco: eco_repeater_net_1032300 (clock, 24 loads, 370 um): split, eco_split_4 drives 9 of 24 loads from 370 um away
   eco: repeater 1 on net31856: 1 of 2 loads, 647 um from the driver, 0 more towards the driver
   eco: round 3: setup 0.134 ns, hold 0.057 ns, 0 slew misses, 0 clock pins over 0.2 ns, core_clk latest pin 4.129 ns (derated)

How it was run
--------------

The third round was started alone (``ECO_ROUND=3``) on run r22's saved third-round input, the database that r22's
second round wrote, with that database's extraction made again in a session of its own (r22's third round had
overwritten the second round's). The first two rounds' code is the same at 406d8bd as at r22's commit, and at the
pinned thread count the stage repeated earlier rounds exactly (*Run r20: branches to small regions*). After the
release, ``make eco`` at commit bbaff0c ran all three rounds from run r22's detailed route in a build folder of its
own: every round's log line matched, and its final database is byte for byte run r23's (its SPEF differs only in
the date line). The stages before it were not run again: each one's content stamp matched the release commit's
scripts at sign-off, so ``make`` kept them. A full ``make`` from an empty build folder was not run. The stage's
input stamp was then written by ``make`` for 406d8bd, and ``make -j3 signoff THREADS=8 "SIGNOFF_ARGS=--record -v"``
ran the finishing stage, the views, the sign-off run and the project's checks from a clean checkout of 406d8bd
next to the locked limits.

That sign-off run ended SIGNOFF FAIL on one item: the pending rows of run r18's slow pin and clock check matched
nothing any more (``nothing fails under the pending row herat_sar:electrical: remove the row``). Every other check
passed, electrical included, with no pin over its slew, capacitance or fanout limit at any corner in either mode.
Both rows were removed (db81e70), and the same command from a clean checkout of that commit on the same stage
databases ended SIGNOFF PASS, with every project check passing and the views read back within 0.005 ns:

.. code-block:: text

   SIGNOFF PASS herat_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_views: pass views: every view read back, timing within 0.005 ns of sign-off
   check_idle_power: pass idle power: 3.220 mW is 6.2% of 51.792 mW at full load (at most 15%)

The release bars, ``signoff run signoff/herat_sar.toml --release -j 8`` from a clean checkout of 1783ce5 on the same
databases, ended ``SIGNOFF PASS herat_sar: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the record
check comparing the run with the figures that the sign-off run wrote to ``runs/signoff.csv``. Release 1.3 is this
layout.

Result
------

.. list-table:: Final layout, project's clock check at ss_100C_1v60 without derate, sign-off slack
   :header-rows: 1

   * - figure
     - r18 (release 1.1)
     - r22
     - r23
   * - ``core_clk`` insertion delay (ns, at most 4.0)
     - 4.094
     - 4.196
     - 3.933 at ``ctx_lo`` port 0 (mean 3.576)
   * - ``core_clk`` skew (ns, at most 0.7)
     - 0.636
     - 0.833
     - 0.525
   * - ``reg_clk``, ``rx_clk``, ``tx_clk`` skew (ns)
     - 0.543, 0.586, 0.442
     - 0.542, 0.575, 0.435
     - 0.542, 0.575, 0.435
   * - pins over the slew limit at ss
     - 1
     - 47 in each mode (stage extraction)
     - 0
   * - setup, hold (ns)
     - +0.043, +0.043
     - +0.134, +0.057 (stage extraction)
     - +0.134 (func, ss), +0.057 (shift, ff)
   * - hold buffers, idle power
     - 434, 6.4%
     - not measured
     - 414 (0.57% of cell area), 6.2%

The latest register sits at 3.889 ns (``u_rx_core.u_dsp_out.release_tail[2]``), and the insertion delay is set by
the ``ctx_lo`` write port, which the schedule puts 0.2 ns after the registers. The sign-off run read IR drop at
0.529% on ``VDD``, 26 of 30 and 14 of 20 mutants caught, and no DRC, LVS or antenna error.

What is left
------------

The engineering change stage still estimates each net that it edits without wire, after the extraction has been
read (*Run r22: a narrower balance window at the tree stage*). The third round's splits were placed without an
estimate of their effect, and the extraction after the round is what confirmed them. The main line's RTL is release
1.1's, so the fourth review's case 7 is a known limitation of this layout as well.
