Run r26: the fault mends and the reset assertion change in a new layout
=======================================================================

Run r26 lays out the main line's RTL with the reset assertion change of ``eco/`` applied to it and with five mends
of faults found at the block's ports, in one run from synthesis. It is release 1.5. It also times each scheduled
clock offset with and without it on the final layout.

A new run, not a functional change
----------------------------------

The reset assertion change alone, laid out as a functional change on run r23's layout (release 1.4), added 156
cells and routed 494 nets again against its own bounds of 80 and 300, and four repair trials of run r25 did not
reach them. The fault mends add more changed cones, in the context engine, the scanner, the parser and the
segmenter, so a functional change would have moved further from its bounds. The machine's build folder was empty
at the start, so the released database would have had to be rebuilt first in any case, at an hour and three
quarters (run r25). A new run costs about the same, keeps the main configuration's every limit and needs no frozen
exception. The functional change stage (``flow/functional_eco.mk``, ``flow/functional_eco*.tcl``) and its
configuration (``signoff/herat_sar_eco.toml``) stay in the tree outside the build and CI; they run at commit
3c66ea2.

The faults and their mends
--------------------------

Each fault has a test in the bench: faults 1 to 4 in the phases at the end of the ``timeout`` run, fault 5 in the
phase at the end of the ``errors`` run. ``make fault-mends`` runs the bench on the RTL from before the mends (commit
1a0de6c) and on six copies of the mended RTL, each with one mend taken out. Every copy fails in the run that holds
its test and passes the other runs; the mended RTL passes all twelve.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - fault
     - cause
     - mend
     - test, and its errors without the mend
   * - 1, idle contexts never freed with ``TIMEOUT`` near 4094
     - the 12-bit age reads above ``TIMEOUT`` for only 4095 - ``TIMEOUT`` ticks before it wraps, shorter than the
       gap between two visits of the scanner
     - a 13-bit time base (the last-seen time's bit 12 in record bit 41, which the byte count never uses); a pass
       sets the last-seen time of a counted context that it does not free and whose age is 4096 or more to now -
       4096; with ``TIMEOUT`` at 0 a pass starts once in 1,024 ticks while a context is open
     - four open start segments at ``TIMEOUT`` 4094 and ``TICK`` 0, 1 and 9, and 4095 at ``TICK`` 0, each freed
       and counted within the plan's bound and open at 90% of it; four left open 8,500 cycles with ``TIMEOUT`` 0
       and freed within 1,040 + ``TICK`` cycles of a write of 2000. The RTL before the mends fails at the first
       bound (4 of 4 open); without the age hold, or without the passes at ``TIMEOUT`` 0, the last trial fails
       (6 errors each)
   * - 2, a segment that ends on header beat 1 stays in progress
     - ``header_issued`` was set by the header even when the same beat ended the segment
     - the flag is not set when header beat 1 carries eop
     - the two-beat segment alone and after an open start from another source, each freed within the bound
       with its counts, and eight receive resets after such a segment (E = 0 and E = 1), after which ``STATUS``
       must not change; 92 errors without the mend
   * - 3, a receive reset that meets the scanner releases cells twice
     - a scan issued the cycle before an abandon reached its compare stage after ``seg_busy`` fell and freed the
       context that the restore then wrote back
     - the scanner also skips a context whose restore is one stage behind it in the loop
     - a start segment on stream 10 cut after 6 to 22 payload beats by a one-cycle receive reset 0 to 3 cycles
       later, with ``TIMEOUT`` 2, no other context open and no pass running, so that the header starts a pass that
       reaches context 10 about 14 cycles later; 131 errors without the mend
   * - 4, a failed last beat keeps the header's last-seen time
     - ``KIND_END`` wrote DISCARD without the time
     - ``KIND_END`` sets the time to now
     - a start whose payload comes 1,500 cycles after its header and fails at its 31st beat, which must stay
       DISCARD 600 cycles later and drop a continuation without a count; 3 errors without the mend
   * - 5, the first beat after a core reset goes uncounted with sop
     - the count was masked for every first beat
     - only a first beat without sop is masked
     - a one-beat PDU of a class at or above ``NUM_CLASSES`` as the first beat after a core reset must count 1 in
       ``TX_BAD``, twice; 4 errors without the mend

The first version of fault 3's test used a stream above 300 and waited 300 cycles after each reset. It passed
without the mend, because a pass running since an earlier trial reached the context long after the restore.
``make fault-mends`` was written after that, and it caught the gap. ``make fault-mends-selftest`` shows the script
reporting a copy that changes no logic as not caught.

The bench's twelve runs pass on the mended RTL, and coverage is 99.0% of lines and 97.0% of branches. The mutant
draw on this RTL catches 24 of 30 (26 needed) and 14 of 20 in control logic. Of the six survivors, 3, 11, 15 and
19 were survivors before. Survivor 8 is new: ``pass_active``'s hold value stuck at 0 in the scanner while no pass
runs, which the mend's edit of the scanner brought into the draw. ``make proofs`` proves 3, 8, 11, 15 and 19
equivalent, survivor 19 in 132 s once dprove's reachability had 600 s in place of its default 60 (with 60 it
stopped undecided on the loaded machine). Its controls, a new one for the scanner among them, each find a mutant
that changes an output. A first scanner control, a pass that ends one context early, stayed undecided at the
900 s limit, because it differs only some 513 cycles in, and was replaced. Sign-off's own proof of a mutant still
runs under ``prlimit --cpu=20`` at signoff 1.6d and decided none, survivor 8's included, so the mutant check is a
``tool:`` row of ``signoff/pending``. ``make eco-reset-test`` fails on the RTL from before the change and on its
first version (16 of 16 runs each) and passes on ``rtl/`` (16 of 16).

The layout
----------

``make -j3 views THREADS=8`` ran from commit 92c63da with an empty build folder, in 3 hours 3 minutes with the
bench, mutant and proof runs above beside it. Synthesis gives 55,926 cells (56,029 for run r17's netlist, which
runs r18 to r23 kept).

.. list-table:: Setup and hold on the flow's reports (ns), ``core_clk`` at ss and hold at ff
   :header-rows: 1

   * - stage
     - setup
     - hold
     - slew misses
     - ``core_clk`` latest pin, derated
   * - global route
     - +0.010
     - +0.086
     -
     - 4.000 (tree stage)
   * - detailed route, extracted
     - +0.596
     - +0.072
     - 385
     - 4.260
   * - change stage, round 1 (178 cells changed, 385 nets routed again)
     - +0.510
     - +0.030
     - 176
     - 4.175
   * - round 2 (162 cells, 241 nets)
     - +0.409
     - +0.032
     - 116
     - 4.174
   * - round 3 (15 cells, 37 nets)
     - +0.346
     - +0.066
     - 0
     - 4.199

The detailed route meets setup by 0.596 ns where run r22's missed by 0.020 ns, and the change stage gives some of
it back to mend slew. Against run r23 (release 1.3), the figures that got worse are ``core_clk`` insertion delay,
3.999 ns against 3.933 ns (+0.066 ns, which meets the 4.0 ns limit by 1 ps), and skew, 0.657 ns against 0.525 ns
(+0.132 ns) in ``core_clk``, 0.655 against 0.542 ns in ``reg_clk`` (after the clock slew mend below) and 0.597 against 0.575 ns in ``rx_clk``, all on
the project's clock check at ss. Setup gained (+0.346 against +0.134 ns on the flow's report), hold buffers fell
from 414 to 399 (3,988.8 um2, 0.55%), and ``tx_clk`` skew fell from 0.435 to 0.415 ns.

Sign-off
--------

``make -j3 signoff THREADS=8 "SIGNOFF_ARGS=--record -v"`` from a clean checkout of commit 8a28c2f, on this build,
ended SIGNOFF FAIL (27 passed; failed: clocks; open: mutants). Two ``reg_clk`` clock pins, ``u_reg_port.reg_rdata[1]``
and ``[9]``, had 184.6 ps of slew at tt_025C_1v80 against sign-off's 150 ps. Each was the one load of a
``clkbuf_16`` leaf net 580 um long, which the change stage's third round had split without mending (0.289 and
0.276 ns at ss). The project's checks and the views' read-back passed on that layout.

Commit eaa3aac adds a scripted stage on the routed database between the change stage and finish (``make mend``,
``flow/mend_clock.tcl``). It puts a ``clkbuf_8`` halfway to the driver of every register clock pin over 0.19 ns at
ss, legalizes only the new cells and routes only the changed nets again. On r26 it added two buffers and routed four
nets again with no router violation in 18 minutes, and left the two pins at 0.213 ns at ss. The same command from a
clean checkout of eaa3aac then rebuilt finish and the views and ended:

.. code-block:: text

   PASS  clocks       19 of 19 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN herat_sar (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.345 ns (func, ss) and hold +0.065 ns (ff), clock slew 129.3 ps at tt (``reg_rdata[9]``), static drop
0.529% (9.52 mV), 52,537 cells by sign-off's count. Every project check passed: eight scan chains, four-state
simulation, the clock check (``core_clk`` 3.999 / 0.657 ns, ``reg_clk`` skew 0.655 ns, now latest at
``reg_rdata[1]``, 3.307 ns, against 0.613 ns before the mend), 399 hold buffers (0.55%), idle power 6.3% (3.246 of
51.599 mW), outline, feed points and the six mutant proofs. The views read back within 0.005 ns. The power-up
tests (``powerup``, ``powerup-overlap``, ``powerup-stuck``) pass on this RTL.

Scheduled offsets with and without
----------------------------------

``make skew-offsets`` reads the final database with the views' SPEF and functional SDC, one corner a session. For
each row of the skew schedule it takes the 50 worst paths from each pin's outputs and into each pin's inputs and
times them again with the pin's arrival moved to the mean of the free ``core_clk`` pins, from each path's own
launch and capture arrivals (setup at ss, hold at ff). The common-path credit stays as timed with the offset, so
each "without" figure is an estimate of that size. For the layout as a whole it moves the same way the worst path
of each of the 400 worst endpoints, and takes the smaller of that and the rows' own. The results are in *Herat-SAR
skew schedule*, Run r26. The ``rbuf`` offset no longer helps setup: its reads have +2.984 ns with it, and the port
1 chip select that the early clock captures is the worst setup path of the run.

CI (``.ci/run`` with an empty home, from a clean checkout of 82eccd6) passed in 15 minutes.

Misses and weaknesses
---------------------

* The ``rbuf`` offset costs setup on this layout (+0.346 ns with it, +1.536 ns without on its paths). It was not
  changed in this run.
* ``core_clk`` insertion delay meets its 4.0 ns limit by 1 ps on the project's check.
* The project's clock check, run on the final database before the views had written the slow-corner SPEF beside
  it, fell back to its own extraction and read 2.988 ns of ``core_clk`` insertion and 0.976 ns of skew, where the
  SPEF gives 3.999 and 0.657 ns. ``make signoff`` runs it after the views, so the figures above are the SPEF's; the
  fallback's gap was not investigated.
* The mutant check stays open as a ``tool:`` row (24 of 30), with ``make proofs`` standing in.
* The clock slew mend stage leaves its two pins at 0.213 ns at ss, above its own 0.19 ns trigger, though within
  sign-off's 150 ps at tt (129.3 ps). The change stage's third round split those nets without mending them, and why
  was not traced.
* The figures before the mend (setup, hold, clock check) in the tables above are the change stage's and the first
  sign-off run's; the mend moved only the two ``reg_clk`` registers and their nets.
