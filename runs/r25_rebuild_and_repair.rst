Run r25: the layout rebuilt from an empty build folder, and the change's repair
==============================================================================

Run r25 rebuilds every stage from the committed files on a machine whose build cache was empty, signs off release
1.3's configuration again, lays the reset assertion change out again, and tries four repairs of the change that
add fewer cells. It answers two open items of run r24: a full ``make`` from an empty build folder had never been
run, and the change's own goals (80 cells added, 300 nets routed again) were open. The first is closed; the second
stays open, and the trials below show why.

The rebuild
-----------

``make -j3 views THREADS=8`` ran from commit 80113c5 (release 1.4) with an empty build folder. Synthesis, floorplan,
power grid and placement took 12 minutes, the clock tree and routing 41, the engineering change stage's three
rounds 44, and finish and the views 9: an hour and three quarters in all. Every figure that can be compared
equals the signed-off run's:

.. list-table:: Run r25 against runs r22 and r23
   :header-rows: 1

   * - figure
     - run r25
     - earlier
   * - setup on the detailed route's extraction (ss)
     - -0.020 ns, one endpoint
     - -0.020 ns, one endpoint (r22, whose layout r23 keeps to that point)
   * - setup on the final layout (flow's report, ss, ``core_clk``)
     - +0.134 ns
     - +0.134 ns (r23)
   * - hold buffers
     - 414, 4,139 um2, 0.57% of 726,414 um2
     - the same (r23)
   * - ``core_clk`` insertion and skew (project check)
     - 3.933 ns, 0.525 ns
     - the same (r23)

The released sign-off then ran from a clean checkout of 80113c5 on this build: ``signoff run
signoff/herat_sar.toml -j 6 --record -v`` with the project's checks (``make -f flow/checks.mk checks``) beside it,
and the views' read-back after it, as ``make signoff`` runs them:

.. code-block:: text

   SIGNOFF PASS herat_sar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed, among them all eight scan chains, the four-state simulation, the clock check
(``core_clk`` insertion 3.933 ns; skews 0.525, 0.542, 0.575 and 0.435 ns for ``core_clk``, ``reg_clk``,
``rx_clk`` and ``tx_clk``), the hold buffers, idle power and the six
mutant proofs of ``make proofs``, and the views read back. The run's recorded figures equal those in
``runs/signoff.csv``, so the file did not change.

The change again
----------------

The functional change stage of commit 9d3af5c is the one of release 1.4 with a report added: it saves the placed
patch and the repaired layout before routing, lists each added cell by the first cell ahead of it that is not an
added buffer (``repair_cells.txt``), and can stop after the repair (``FECO_STOP=repair``). On the rebuilt layout it
wrote the same change as run r24: 156 cells added, 29 removed, 31 rewired, 1 mended, 6 antenna diodes, 322 nets
routed again and no miss on a changed net. Of the 95 cells that the repair adds, the report gives:

.. list-table:: The repair's cells by the cell ahead of them, run r24's stage on run r25's layout
   :header-rows: 1

   * - ahead of them
     - cells
   * - ``u_tx_sched.out_count[1]``, a released flip-flop that the patch gives a load 1,200 um away, at the gate
       ahead of the scheduler's clock gate enable: a chain along one row, a buffer about every 107 um
     - 13
   * - the patch's ``or2_4`` of the core domain's aligned reset, which reaches the scheduler's, the transmit FIFO's
       and the register file's flip-flops: a chain from x = 456 to 2,377 um along one row
     - 12
   * - the patch's scan-mode inverter, whose loads lie 1,775 um away (far-load buffers)
     - 4
   * - released drivers that the repair sized up where the larger cell does not fit (drive buffers)
     - 17
   * - released wires within 1% of the slew limit (``buf_12``)
     - 2
   * - other new and released drivers, one to three each
     - 47

The chains are ``repair_design``'s. Why it spaces its buffers so closely on these wires was not traced.

Trials of the repair
--------------------

Each trial ran the stage to ``FECO_STOP=repair`` on run r25's layout, which takes four and a half minutes, and the
fourth ran on through routing. None was kept, and their scripts are not committed; the committed stage is run r24's.

.. list-table:: Trials, cells added and nets changed before routing
   :header-rows: 1

   * - trial
     - what changed
     - cells added
     - nets changed
   * - the stage (r24)
     - 
     - 156
     - 322
   * - 1
     - each new gate at the weighted median of its loads and of the nearest pin of each input net, the inputs
       weighing as much as the loads together
     - 141
     - 297
   * - 2
     - trial 1, and before the repair a ``buf_8`` chain, a buffer at most 500 um from the last, to every group of
       loads over 450 um from the driver of a changed net; a released driver that the repair sized up keeps its net
       without a drive buffer where its loads stay under 0.45 ns on the estimate
     - 147
     - 302
   * - 3
     - trial 2 with chains only to loads that are new on their net, from the nearest buffer already on it, at most
       600 um apart; the repair in two passes, 20% under the limit on nets of new drivers and 5% under on nets of
       released drivers
     - 136
     - 288
   * - 4
     - trial 3 without the second pass: released drivers get no repair on the estimate, and a mend round on the
       change's extraction gives each released driver of a changed pin that is over a limit a ``buf_8`` beside it
     - 107
     - 224

Trial 2 chained the far loads of released wires that passed sign-off as they were, and the second pass of trial 3
still put 25 buffers on 33 nets of released drivers, whose wires had passed sign-off as released; how far the
estimate and the released extraction differ on them was not measured. Trial 4 left 107 cells before routing, but on the routed change's extraction 163 pins were
over a limit. In the first mend round 35 released drivers of changed pins, flip-flops with ``sdfrbp_1`` and
``sdfxtp_1`` outputs and small gates among them, were over their limits and each took a ``buf_8``: 142 cells
before the second round. The second and third rounds each gave the released ``buf_2`` ``place22102`` another
``buf_8``: its own output stayed at 0.547 ns, with only the new buffer and an antenna diode on its net. The trial
ended with 144 cells added (37 of them mend buffers), 261 nets routed again by the stage's count, and three pins of
that net over the limit, which sign-off's electrical check would fail. It was not taken further.

No trial comes near the bounds. The patch alone is 61 cells, and its gates reach across the die: the scheduler's
output count to its clock gate's enable (1,200 um), the core domain's aligned reset to three units (up to 1,500 um
from its gate), the scan-mode copy to its far loads (1,775 um, 2,200 um with trial 1's placement). Each of these wires needs two to
five buffers to keep the slew limit, and each released driver that the change loads more heavily needs a larger
cell or a buffer beside it. In the two repairs that were routed, the stage's and trial 4's, the repair added 95 cells and 83 (with three pins
still over the limit) to the patch's 61, against the 19 that the bound leaves it. The bounds were set on an earlier stage whose repair left
239 slew misses, and they are not relaxed: the goals stay open.

The change's sign-off
---------------------

The change's half of ``make signoff`` then ran from a clean checkout of 9d3af5c on the rebuilt build folder: ``make
-j3 functional-eco-views THREADS=8`` (the stage again, 38 minutes, and its views at three corners, one corner a
session), then ``signoff run signoff/herat_sar_eco.toml -j 8 --record -v`` with ``make functional-eco-checks`` beside
it, and the views' read-back. A first start of the run stopped at once, since the change's design file is a target
of ``make signoff`` that ``functional-eco-views`` does not build; it was built, and the run started again:

.. code-block:: text

   SIGNOFF OPEN herat_sar_eco (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record
   fail cells_added: 156 (at most 80)
   fail nets_rerouted: 494 (at most 300)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)  [open: tool: ...]
   pass setup_slack_ns: 0.13319 (at least 0)
   pass hold_slack_ns: 0.053739 (at least 0)
   check_views: pass views: every view read back, timing within 0.005 ns of sign-off

This is run r24's verdict and figures again: routing, DRC, LVS, equivalence to the patched RTL, gate-level
simulation, electrical, frozen, and setup and hold in both modes at all three corners pass. The project's checks on
the change pass with run r24's figures: ``core_clk`` insertion 3.934 ns, skews 0.525, 0.586, 0.435 and 0.542 ns,
414 hold buffers (0.57% of 727,823 um2), idle power 6.2% (3.236 of 51.961 mW), all eight scan chains. The recorded
figures equal those in ``runs/signoff.csv``.

The mutant row is now a ``tool:`` row. Sign-off's proof of a mutant runs ``prlimit --cpu=20 ... yosys-abc`` whatever
the configuration's ``patience`` is: a run of the change's mutants alone (``--only mutants``) with ``patience`` at 40
in a scratch copy of the configuration ran all 50 proofs under that limit, and the logs of the proofs of survivors 3,
4, 11, 15 and 19 were empty. Sign-off's help says that ``patience`` multiplies every tool's time-out. ``make proofs``
stands in, as the project's own check: it proves survivors 3, 11, 15 and 19 equivalent (on the patched RTL for 15
and 19). Survivor 4 differs only from a power-up state that the power-up sequence excludes (*Herat-SAR design
review*, Fifth review).

Not run or not met
------------------

* The goals of the change's configuration: 156 cells added against 80, and nets routed again against 300. No
  trial reached them.
* The trials were not taken to sign-off: trial 4, the only one routed, left three pins over the slew limit.
* The released configuration's full ``make signoff`` ran as two halves, as in run r24: the released half from a
  clean checkout of 80113c5, and the change's half from a clean checkout of 9d3af5c, both on the rebuilt build
  folder.
