Herat-SAR design review
=======================

The plan was reviewed before design work against the specification alone, by working concrete cases through it.
Each fault below was shown with a failing case and fixed in *Herat-SAR design plan*. A second review of the changed
architecture found five more cases, listed in the second table, and a third review, of the root gates added for
idle power and of the registered DSP ports, found thirteen, listed in the third. A fourth review, of the rewritten
flush handshake, found fourteen, listed in the fourth. A fifth review, of the power-up clear of the flush
acknowledges, found no high-severity fault, and its findings are listed in the fifth. A sixth review, of the
reset assertion change for the fourth review's case 7, found two hazards in its first version, listed in the
sixth. The status column gives the state of the covering test or run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Operation A on a context reads at edge n and writes at n+2. Operation C on the same context (the next header or
       a scanner operation) reads at n+2, in the same edge as the write, and gets undefined data, because only a
       read at n+1 was forwarded. C writes back a stale record, so cells leak or free cells join a live PDU.
     - high
     - The write-back record and index are held one more cycle, and a read at distance 1 or 2 takes the newest
       matching record.
     - ``+test=contexts``, context pipeline model
     - bench run and both Murphi models pass
   * - 2
     - The buffer tables sat under ``cg_rx``. An isolated PDU on an idle link is popped and released by ``dsp_out``
       after ``cg_rx`` has closed, so the pop or release is lost: the PDU is sent twice or its cells leak. The slot
       tables had the same fault between ``cg_seg`` and ``cg_sched``.
     - high
     - Root gate ``cg_buf`` for the tables and ``rbuf`` port 0, enabled one cycle ahead by any allocation, enqueue,
       dequeue or release. Slot tables under ``cg_sched``, enabled one cycle ahead by the segmenter's request.
     - ``+test=isolated``
     - bench run passes
   * - 3
     - Four streams interleave 4 KB PDUs at MTU 256. After twelve rounds every cell belongs to an incomplete PDU, and
       a parser that waits for cells waits for ever.
     - high
     - The parser never waits. A header that finds too few cells fails its segment, releases the chain and counts
       the loss.
     - ``+test=interleave``
     - bench run passes
   * - 4
     - A 1.5 ns early clock on the macro read pins lands at the root-gate output in the insertion budget, leaving
       nothing for the branch. At most about 0.8 ns can be had, the estimated worst read needs none, and a late
       offset only adds hold.
     - high
     - No offset is fixed ahead of layout. Each is built inside its gated subtree where post-tree timing shows a
       miss, and recorded with the worst slack with and without it.
     - the skew schedule (*Herat-SAR skew schedule*), runs r09 and r10
     - fixed for the SRAM and loop paths: with the ``rbuf`` port 1 clocks scheduled 1.0 ns early (measured 1.08 to 1.21 ns), the ``rbuf`` reads have +1.549 ns and the ``ctx`` writes +0.425 ns routed and extracted (run r10), against -0.664 ns for the reads with no offset (run r09); sign-off finds no SRAM or loop path among its setup misses
   * - 5
     - Read pins were assumed to face the read channel, but the LEFs put ``addr1[6:2]`` and ``csb1`` on the east
       face, ``addr1[8:7]`` on the south face and the ``stg`` data pins on the north and south faces. Two rows of
       four also left only 38 um at the east edge.
     - medium
     - The macro rows stand along the north and south edges with every read port facing the central band between
       them and every write port facing a 50 um outer channel. Pin faces are taken as the LEFs give them, and the
       west and east face pins are reached through 80 um gaps with soft blockages and through the side strips at
       the ends of the centred rows. No macro is rotated.
     - the floorplan on the frozen outline: floorplan check and global route, runs r08 to r10
     - runs r08 to r10: floorplan check passes; routed with no router violation; sign-off's routing check passes (r10)
   * - 6
     - At MTU 32 a 256-byte continuation segment arrives. The header takes one cell, and beats 5 to 32 are written
       past it into cells that the prefetch hands to other streams.
     - medium
     - Writes stop at the payload length known at the header, and an end segment whose payload is below 1 or above
       the MTU fails at the header.
     - ``+test=lengths``
     - bench run passes
   * - 7
     - ``rst_core_n`` asserts after ``tx_sop`` and 10 of 34 beats. The transmit FIFO is flushed, no ``tx_eop``
       comes, and the link layer runs the cut segment into the next.
     - medium
     - Port ``tx_err``. The flush closes an open segment with one beat carrying ``tx_eop`` and ``tx_err``. After a
       core reset the parser drops beats up to the next ``rx_sop``.
     - ``+test=resets``
     - bench run passes
   * - 8
     - A reset that clears logic in another domain was applied there asynchronously. A register write in its core
       cycle when ``rst_reg_n`` falls writes part of the data or the wrong register, and the release violates
       recovery against a tree of another latency.
     - medium
     - A foreign reset reaches each domain as a flush synchronized into it. Address and data holding registers have
       no reset.
     - ``+test=resets``, sign-off crossing and recovery checks
     - bench run passes; sign-off's crossings check passes on the final netlist and no recovery or removal path misses (run r10)
   * - 9
     - At idle the scanner walked all 512 contexts every tick, clocking ``cg_rx`` and the tables, and a class with
       rate 0 never filled its bucket, so ``cg_sched`` never closed. Both count against the 15% idle figure.
     - medium
     - Ungated open-context count with the pass skipped at zero, a pass that enables only ``cg_rx``, and a class
       with rate 0 unshaped with its bucket counted as full.
     - idle power from the workload's idle window on the final netlist, runs r10 and r11
     - open: 25.2% of full load on run r10's final netlist (12.391 against 49.206 mW; the clock network takes 5.3 mW and the registers 7.1 mW in the idle window) and 24.8% on run r11's, against 5.8% on the synthesized netlist of r05 without the tree
   * - 10
     - A class limited to 10% sends a 4 KB PDU, soon holds all eight slots, and DRR then sees no other class, so the
       link runs at 10%.
     - medium
     - At most two slots per class, and ``dsp_in_class_ready`` so that the DSP starts segments only on classes with
       room.
     - ``+test=shaping``
     - bench run passes
   * - 11
     - ``segment_cycles`` counts port-clock cycles, so a core that loses six cycles a segment still prints 34 and
       the core rate of one beat per cycle is never measured.
     - medium
     - The workload run also checks that a 256-byte PDU crosses ``dsp_in`` and ``dsp_out`` in 32 consecutive core
       cycles with ready held.
     - ``+test=workload``
     - bench run passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A segment fails at its last beat, its chain is released and the context is marked DISCARD with its head and
       tail still set. The PDU's end segment (or the scanner) then releases the same chain again, so its cells stand
       twice on the free list and two PDUs share them.
     - high
     - A discarding context owns no cells. Every chain is released exactly once, at the moment its PDU fails, and the
       scanner skips the context of a segment still being written.
     - ``+test=lengths``, ``+test=timeout``, the reference model's release check
     - bench runs pass; the model self-test passes
   * - 2
     - A shaped class out of tokens holds ``dsp_in`` with a PDU in progress until its last segment is staged, so the
       DSP cannot offer unshaped classes and the link idles.
     - high
     - Class switching at segment boundaries with PDU state per class, tokens reserved at admission, and
       ``dsp_in_class_ready`` per class.
     - ``+test=shaping``
     - bench run passes
   * - 3
     - ``rst_rx_n`` clears the receive FIFO's write pointer while the core side still holds the old synchronized
       pointer, so the core reads stale entries as new beats (and the same on the transmit FIFO and handshake).
     - high
     - A one-domain reset raises a flush request held until the far side acknowledges it. Pointers and toggles on
       both sides are cleared only after that, and the FIFO shows neither data nor space until then.
     - ``+test=resets``, sign-off crossing checks
     - bench run passes, but RTL simulation gives every synchronizer the same latency, so no committed test shows
       the race itself; the sign-off crossing and recovery checks need the final netlist and have not run
   * - 4
     - An end segment with PDU length 0 passes the payload check and queues an empty PDU with no cell. A PDU over
       4 KB, which the 16-bit length field allows, can take all 96 cells, so no other stream completes until it
       fails.
     - medium
     - A length of 0 fails, BC + P above 4096 fails, and a failed header takes no cell.
     - ``+test=lengths``
     - bench run passes
   * - 5
     - A failed end segment leaves the context in DISCARD. With ``TIMEOUT`` at 0 it stays there, the open-context
       count never returns to zero, and the stream's next start segment has no defined outcome.
     - medium
     - A failed end segment returns the context to IDLE. A start segment on an OPEN context releases and counts the
       old PDU and begins the new one, and on a DISCARD context it simply begins the new one.
     - ``+test=lengths``, ``+test=errors``
     - bench run passes

Third review
------------

The third review worked cases through the plan after the counters and both FIFOs' storage moved behind root gates
and every DSP port gained a register. Where the RTL already behaved as the case needs, only the plan's wording was
at fault, and the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Two one-beat PDUs of class 0 in consecutive cycles, the second waiting in the skid buffer for a slot, then
       ``dsp_in_valid`` falls. With ``cg_seg`` enabled from the pin or an open PDU, the segmenter gets no clock when
       the slot frees, and the waiting start is never staged.
     - high
     - Wording only: ``cg_seg`` is enabled by a beat in the port registers or the skid buffer, and the port
       registers, ``dsp_in_ready`` and the class bits run on the ungated clock.
     - ``+test=registers`` phase 9
     - passes; a scratch copy with the gate enabled from the port register alone fails it
   * - 2
     - ``cg_out``'s "PDU in flight" had no stated end, so the gate could close with beats in the read pipeline or
       hold the eop beat in the output register.
     - medium
     - Wording only: the gate stays open while any beat is in the read pipeline, the skid buffer or the output
       register.
     - ``+test=isolated`` phase 1, ``+test=latency``
     - passes; a scratch copy without the output register's term repeats the eop beat and fails
   * - 3
     - An MTU, RATE or BURST write while the transmit side idles behind closed gates leaves the class bits stale.
     - high
     - Wording only: the class bits are registered on the ungated clock from the live configuration, and
       ``cg_sched`` stays open while any bucket differs from its BURST.
     - ``+test=shaping`` phase 7
     - passes; a scratch copy with the MTU copy on the gated clock fails it
   * - 4
     - A start sent under a 1 right after another start of a shaped class waits thousands of cycles for tokens, and
       every class waits behind it.
     - medium
     - A start sent while its bit was 1 is always taken: the bucket may go one MTU below zero, each class queue has
       a third entry, and a start waits only when no slot is free.
     - ``+test=shaping`` phase 8
     - passes; the RTL before the fix fails it
   * - 5
     - The plan dropped and the interface held a start sent with its bit at 0 behind a waiting start.
     - medium
     - Both documents: it is dropped and counted, judged by the bit captured with the beat at the port.
     - ``+test=registers`` phase 10
     - passes; the RTL before the fix passes too, so the phase checks the outcome without showing a fault
   * - 6
     - A core reset clears the core's acknowledge toggle while the register side keeps its request toggle, so an
       access is replayed, lost or acknowledged in reset.
     - high
     - The RTL already kept the toggle and the request synchronizer out of the core reset and ran an access only
       once the core is ready. An access finished within four ``reg_clk`` cycles before ``reg_ack`` cannot be
       replayed, and the interface now allows either outcome in that window, each access done exactly once.
     - ``+test=resets`` phases 12 to 14
     - passes; a scratch copy with the toggle on the core reset fails it
   * - 7
     - After a flush, the far side's synchronized pointer still shows old entries, so stale beats are read.
     - high
     - The read side acknowledges a flush until the write pointer reads zero through its synchronizers, the write
       side stays in flush until the read pointer reads zero, and the register flush lasts until both toggles are
       zero.
     - ``+test=resets`` phases 1 to 3 and 11, with and without synchronizer jitter
     - passes; no scratch copy with the old flush was run on the bench, so no committed test is seen to fail on
       the fault
   * - 8
     - The receive beat register's valid bit behind ``cg_rx_fifo`` keeps a beat taken at a core reset's flush and
       writes it later.
     - medium
     - Wording only: the valid bit runs on the ungated ``rx_clk``, and only the data bits are gated.
     - ``+test=resets`` phase 15
     - passes; a scratch copy with the valid bit gated fails it
   * - 9
     - ``rx_ready`` cannot fall at the assertion of ``rst_core_n``, which reaches ``rx_clk`` through a synchronizer.
     - medium
     - The interface: ``rx_ready`` is 0 from the third ``rx_clk`` edge after assertion at the latest, and beats
       taken before then are dropped.
     - every run's ``rx_ready`` check, ``+test=resets`` phase 15
     - passes; the tightened check has not been seen to fail
   * - 10
     - ``cg_buf`` closed while the free list is rebuilt after a core reset, leaving the link table unwritten.
     - high
     - Wording only: ``cg_buf`` is enabled by the rebuild and the prefetch refill.
     - every run's first traffic after reset
     - passes; a scratch copy without the rebuild term hangs at initialisation
   * - 11
     - The Placement and Tree sections still named six root gates.
     - low
     - The plan names nine root gates and places ``cg_rx_fifo``.
     - clock-tree stage, run r12
     - fixed in the plan
   * - 12
     - Counters labelled RC clear on a write, not on a read.
     - low
     - Labelled WC, and a read leaves a counter unchanged.
     - ``+test=registers`` counter checks
     - documents corrected; no phase reads a counter twice
   * - 13
     - The idle window holds every gate closed only once each shaped bucket has refilled.
     - low
     - The plan gives the refill time. The workload's shaped class refills within 256 cycles.
     - workload idle window
     - documents corrected

Fourth review
-------------

The flush handshake was rewritten after cases worked through it showed three faults: a pointer change still in its
synchronizers when a flush started could meet the restarted FIFO, a stale acknowledge toggle could complete the
first register access after a register flush, and a DSP beat held over a core reset was counted in ``TX_BAD``. In
the new handshake each side clears its own pointer while the far side is in flush and leaves only once both
pointers read zero, the register port drops its request only once the acknowledge toggle reads zero, and the first
beat taken after a core reset without ``dsp_in_sop`` is dropped without a count. ``+test=resets`` phases 17 to 22
and ``+test=registers`` phase 13 cover these cases: phase 21 (a held beat) fails on the RTL before the rewrite, and
phase 22 (a transmit reset with the link stalled) fails there under synchronizer jitter, while phases 17 to 20 and
the register phase pass on both and check the outcome without showing the fault. The bench's jitter delays every
bit of a pointer alike, so a pointer jump that arrives bit by bit is not simulated. The fourth review then worked
cases through the rewritten reset section of the plan and the ports document alone, with no access to the RTL,
and found fourteen. Each was then checked against the RTL. Where the RTL behaves well, the documents now state
what it does. Two faults are in the RTL. The power-up fault (case 1) is fixed in the RTL, and the layout must be
rebuilt from synthesis to carry the fix. The other stays open, because its fix would also restart the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - The handshake flops have no reset. At power-up both acknowledges of a FIFO can start at 1 with a pointer not
       zero, or the register port's request toggle and the core's flush acknowledge at 1, and then each side waits
       for the other forever. The four-state simulation passes only because an ``if`` on an unknown value takes its
       else branch.
     - high
     - Each flush acknowledge (both sides of each FIFO, core side of the register handshake) is held at 0 while its
       own reset and the far domain's synchronized reset, brought in through a ``sync_bit``, are both asserted.
       The pending flags then raise the requests and the ordinary flush clears pointers and toggles. The plan's
       Power-up section gives the reasons and a minimum reset overlap of 80 ns.
     - ``make -f flow/checks.mk powerup``, 200 random power-up draws, and 1000 with ``--draws 1000``
     - closed in the RTL, where 200 of 200 and 1000 of 1000 draws finish their flushes (10 of 200 failed
       before). Run r13 is the first layout with the fix, and its sign-off crossings check passes with the new
       synchronizers.
   * - 2
     - A stale 0 of the acknowledge toggle ends the register flush while the core's 1 is still crossing, and the
       first access is acknowledged before the core carries it out.
     - medium
     - None needed. The core's last toggle change comes at least one core cycle before its acknowledge falls, and
       the port compares toggles three ``reg_clk`` edges after it sees that fall. The plan gives this argument in
       place of the FIFO one. Its margin is exactly the synchronizer allowance.
     - ``+test=registers`` phase 13: 40 register-port resets 10 to 673 ns after a write's request, each followed
       by a read that must get its own data with one ``reg_ack``
     - passes, on the RTL before the rewrite too; a run with the acknowledge toggle's synchronizer 2 and 3 cycles late read correctly after every
       ``rst_reg_n``, but the narrow case was not hit
   * - 3
     - Up to six counted segments, not five, can fail to leave whole at a transmit reset.
     - medium
     - The plan and ports document say six: the one cut at ``tx_`` and five whole ones.
     - ``+test=resets`` phase 22: a transmit reset with the link stalled and 1 to 9 segments waiting
     - passes; fails on the RTL before the rewrite under synchronizer jitter
   * - 4
     - A ``dsp_in`` beat held over a core reset had no stated outcome.
     - medium
     - The segmenter's drop table gives it: the first beat taken after a core reset without ``dsp_in_sop`` is
       dropped without a count, and ``dsp_in_ready`` and ``dsp_in_class_ready`` rise together.
     - ``+test=resets`` phase 21: a core reset while the DSP holds beat 1, 3, 5 or 7 of a PDU, with and without
       ``dsp_in_sop``
     - passes; fails on the RTL before the rewrite
   * - 5
     - The reset windows ignored the synchronizer allowance.
     - medium
     - The plan derives every window once, with and without the allowance, and the ports document quotes it.
     - ``+test=resets`` phase 17 checks ``dsp_in_ready`` at core edge 516 or 517 and the link's held beat 2 to 5
       ``rx_clk`` cycles after ``STATUS.ready``, with and without jitter
     - passes; two older bench bounds are looser than the documents (16 ``rx_clk`` cycles after a receive reset
       against the 14th edge, and 500 core cycles of initialisation against the 515th edge)
   * - 6
     - When a flush starts, and whether a long reset repeats it, were undefined.
     - medium
     - One flush per assertion, requested at the reset side's first edge, whose clock must run during the reset.
     - ``+test=resets``
     - documents corrected
   * - 7
     - An asynchronous reset assertion inside the capture window of a FIFO write, a transmit FIFO write or a
       register read can tear a register that has no reset while its pointer or toggle still steps.
     - medium
     - Fixed by the reset assertion change (see *Sixth review*). Asserting the reset of the enables of those
       registers one edge later, through the domain's
       ``reset_sync``, was the first proposal. Reading the RTL shows that it fixes the receive side only: there
       the FIFO core's flush pending flag and the receive port's beat flag are the only reset registers in the
       write enable's cone. On the transmit side the scheduler's output count is itself the sum of terms from
       other registers that the core reset clears at once (``m_valid``, ``r_valid``, ``aborting_q``), so an
       assertion in the capture window can tear the count, and a late-reset count then offers stale beats at
       the next edge. The fix there needs a synchronously asserted reset for the scheduler's whole output cone,
       which changes the plan's reset scheme. The holding registers of the register port load only when it
       takes an access, so a write during ``rst_reg_n`` is never torn.
     - ``make eco-reset-test``, a torn-word test with a capture-window model, fails on the RTL from before the
       change (see *Sixth review*) and passes on the main line's RTL
     - fixed in the main line's RTL, which carries ``eco/reset_assert.patch``, and so in run r26; releases 1.1 and
       1.3 carry it as a known limitation, and releases 1.2 and 1.4 lay the change out as a functional change
   * - 8
     - The parser could miss its resynchronizing state at a receive reset while ``cg_rx`` was closed.
     - medium
     - None needed in the RTL, whose ``cg_rx`` enable has the flush term. The plan now lists it.
     - ``+test=resets``
     - documents corrected
   * - 9
     - The closing beat after a core reset was undefined when the port already shows a beat.
     - medium
     - The plan states the RTL's rule: a shown beat stays until taken, and a closing beat follows only when the
       last beat loaded lacks eop.
     - read from the RTL only
     - documents corrected; no phase shows a header beat held at the reset
   * - 10
     - A register port reset just after ``reg_ack`` repeats the completed access if ``reg_req`` is still 1.
     - medium
     - The ports document states it and asks the host to drop ``reg_req`` during ``rst_reg_n``.
     - none
     - documents corrected; the RTL still repeats such an access
   * - 11
     - The plan's exit rule for a side reset while acknowledging could deadlock a writer that resumes at once.
     - low
     - The plan states the RTL's rule, which checks the pointers only where a side drops its own signal.
     - ``+test=resets``
     - documents corrected
   * - 12
     - Whether the synchronizers have a reset was not stated.
     - low
     - No ``sync_bit`` has a reset.
     - read from the RTL
     - documents corrected
   * - 13
     - ``TX_ABORTED`` at a transmit reset was ambiguous.
     - low
     - Up to two started segments are aborted, each counted, and their token charge and deficit are kept.
     - ``+test=resets`` phase 22, which accepts either outcome for the seventh segment and checks that every
       segment is counted once
     - passes; which of the two a segment loaded in the scheduler is, started or only picked, is not stated
   * - 14
     - "About 520 cycles" could not be checked.
     - low
     - ``STATUS.ready`` rises at the 515th ``core_clk`` edge after ``rst_core_n`` rises, or the 516th.
     - ``make -f flow/checks.mk powerup``, which waits for it
     - documents corrected

Fifth review
------------

The power-up clear, which holds each flush acknowledge at 0 while its own reset and the far domain's reset are both
asserted, was reviewed apart from its design, from the requirements and the changed plan alone. The cases below were
worked through the plan and run on scratch Icarus benches, which are not in the repository. The plan's Power-up,
Reset windows and Scan sections and the integration notes' Scan section were then corrected, and the power-up test
took a reset overlap and a release order, so that the short overlap is a test in the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - finding
     - severity
     - fix or argument
     - covered by
     - status
   * - 1
     - Power-up with all four resets asserted together for 80 ns or more, in every release order: every handshake
       leaves its flush. Without the clear the old hang comes back.
     - none
     - None needed.
     - ``make -f flow/checks.mk powerup``, 200 draws in a random order, and ``powerup-overlap``, 80 ns with
       ``rst_core_n`` released first and last, 100 draws each. The hang without the clear: ``powerup-stuck``
       (case 5)
     - passes, 200 of 200, 100 of 100 and 100 of 100
   * - 2
     - Shorter overlaps. The FIFOs recovered from overlaps of 2 to 80 ns and from gaps of up to 30 ns between one
       side's release and the other's assertion, but 2 to 7 of 12 stuck at a 40 ns gap and 12 of 12 at 60 ns.
       With ``rst_core_n`` released first the register handshake hung in 12 of 12 at 5 ns or less, 7 of 12 at
       10 ns, 4 of 12 at 15 ns and none from 20 ns, and with the port released first it recovered even after a
       60 ns gap. A stuck register handshake shows as a ``reg_ack`` that never rises, but a stuck FIFO leaves
       ``STATUS.ready`` rising as usual.
     - low
     - The 80 ns rule stays. The plan states it as a sufficient bound, gives the overlap actually needed and says
       that ``STATUS.ready`` does not show a stuck FIFO.
     - ``scripts/powerup_sim.py --overlap-ns 5 --order core_first``, 200 draws, as the bad input of
       ``powerup-overlap``. Gaps: none in the repository, the review's scratch bench only.
     - fails as it must, 3 of 200 draws stuck in the register handshake. With ``--order far_first`` 200 of 200
       pass. The bench draws the start state at random, so few draws start in the state that hangs
   * - 3
     - A reset of one side alone behaves as before the clear.
     - none
     - None needed. The clear acts only while the far reset is also seen asserted.
     - ``+test=resets`` of the top-level testbench; the review's 60 random one-side resets each way, scratch bench
     - holds, scoreboard clean in the review's runs
   * - 4
     - A short reset inside a long one of the far side: the flushes merge.
     - none
     - None needed.
     - none in the repository; the review's scratch bench
     - holds
   * - 5
     - A local reset just after the far release holds, but the plan's reason was wrong. The local request rises at
       the same edge with or without the clear, so the far side does not move data for longer. In the clear window
       the receive side wrote at most one beat after the core reset fell, against three with a core reset alone.
       The acknowledge rises again from the far request that it still sees.
     - low
     - The plan's case is rewritten. Rising again is harmless, because the far side cannot drop its request before
       the clear ends.
     - ``make -f flow/checks.mk powerup-stuck``, 40 draws for each FIFO. The FIFO is loaded with both
       acknowledges at 1, both requests at 0 and both pointers at the same value other than zero while its link
       side is in reset. The link reset is released and ``rst_core_n`` asserted 0 to 28 ns later for 80 ns, and
       the draw passes only if the FIFO leaves its flush and carries a segment. The core side sees the link
       release more than 29.3 ns after its port rises, and the link side sees the core reset only after its own
       has ended, so only the core side's clear can act. A reset that asserts in mid-traffic: none in the
       repository, the review's scratch bench only
     - documents corrected; ``powerup-stuck`` passes 40 of 40 for each FIFO, the core side's clear acting alone
       in every draw
   * - 6
     - The register handshake holds with the overlap rule, but its request toggle cannot be cleared during the
       overlap, because the port clears it only while it sees the core acknowledge at 1. It is cleared after
       release.
     - low
     - The plan says that pointers and toggles reach a known state after release.
     - ``make -f flow/checks.mk powerup`` and ``powerup-overlap``
     - documents corrected; passes
   * - 7
     - In scan mode the ``reset_sync`` outputs are held released and the clear is off, and after scan every flop
       holds an arbitrary value, as at power-up. A reset of one domain alone after scan can leave the hang. The
       plan did not say how to leave scan mode.
     - low
     - The plan's Scan section and the integration notes' Scan section require the power-up sequence after scan:
       the four resets asserted together for at least 80 ns with the functional clocks running.
     - none that leaves scan mode; ``powerup-overlap`` starts the overlap from a fresh random state of the
       handshake flops, as after scan
     - documents corrected
   * - 8
     - A write or an access in the first cycle after the flush is handled.
     - none
     - None needed.
     - ``make -f flow/checks.mk powerup``, which offers the ``rx_`` header from release and holds a register access
       through the flush
     - passes
   * - 9
     - The asynchronous assertion of the local reset reaches the acknowledge's next-state logic through the clear.
       In a FIFO this is contained. In the register handshake the core's flush and acknowledge toggle can go
       metastable for one cycle if the port's request reads 0 at that moment.
     - low
     - Harmless, because the flush later copies the request toggle. The plan now states both cases.
     - none: RTL simulation has no metastability
     - documents corrected; not simulated
   * - 10
     - Plan statements. The acknowledge is cleared at the third edge, two to three cycles after the far
       assertion, not at the second. Pointers and toggles are not certain to be cleared within the overlap. Five
       cycles of overlap are enough but not needed, and only the core's pairs count. The start of a reset of one
       side alone was timed from an ambiguous point. The reset windows cover one-side resets only. The core
       acknowledge's lack of a reset was stated without the clear.
     - low
     - Each statement is corrected. The 80 ns rule stays as a sufficient bound with its source, a one-side reset
       is timed from the far ``reset_sync`` output, two far clock edges after the port, and the power-up flush
       ends are given as measured.
     - ``make -f flow/checks.mk powerup`` and ``powerup-overlap`` for the flush ends
     - documents corrected

The mutant check of sign-off leaves three survivors in the clear, because its testbench cannot load a stuck state.
``powerup-stuck`` catches the receive FIFO's core-side clear stuck at 0 (``u_rx_fifo.u_fifo.read_both_reset``). With
that change made by hand in a copy of the FIFO used by the receive side only, 40 of 40 draws hang, and with the
transmit FIFO's core-side clear tied to 0 in the same way, 40 of 40 hang as well. The test does not catch the other
two survivors, ``u_tx_fifo.u_fifo.u_read_reset_sync.q`` stuck at 0 in ``~read_reset_synced_n`` and
``~port_reset_synced_n`` stuck at 1 in the register file. Both reduce a core-side clear to ``~core_rst_n``, so they
clear that acknowledge on a core reset alone as well. Made by hand, the first passed 40 of 40 draws of
``powerup-stuck`` and of ``powerup``, and the second 20 of 20 of ``powerup-stuck``, 40 of 40 of ``powerup`` and 40
of 40 at 80 ns with the core released first. From the RTL, no test at the ports can see them. In every state that a
power-up with overlapping resets leads to, a core-side acknowledge is 1 only while the core side is in a flush with
its own pointer or toggle at zero. Clearing it during a core reset either withdraws it while the far request is
still 1, so that the far side keeps its flush and the acknowledge rises again after release, or brings forward a
fall that follows within a few cycles anyway. Either way only the end of a flush moves, and that flush ends long
before ``STATUS.ready``, about 515 core cycles after the core release, before which no beat or access passes. They
differ from the design only from a stuck power-up state with the core reset alone, where they recover and the design
hangs, and the plan's power-up sequence excludes that case.

Sixth review
------------

The fix for the fourth review's case 7, a clock-aligned reset assertion for the registers that decide a FIFO
write and a register acknowledge that steps after its data, was reviewed apart from its design, from the
requirements and the proposed reset section alone. The first version had two hazards and left four cases
undecided. The revised change in ``eco/reset_assert.patch`` answers them and is part of the main line's RTL, and
``make eco-reset-test`` runs the torn-word test on the RTL from before the change, on the first version
(``eco/reset_assert_v1.patch``) and on the main line's RTL. Its
hazard seeds make the aligned reset take the assertion one edge late, let root gate enables dip and add
synchronizer jitter. *Reset assertion and capture windows* in ``eco/reset_section.rst`` describes the change, and
``eco/review_v1.rst`` and ``eco/review_v1_answers.rst`` hold the review and the answer to each point.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 20 8

   * - #
     - failing case
     - verdict on the first version
     - revision
     - covered by
     - status
   * - 1
     - ``rst_rx_n`` just before or after a receive FIFO write edge
     - safe
     - none needed
     - standard and hazard seeds, receive events
     - passes
   * - 2
     - ``rst_core_n`` just before a transmit write edge: ``cg_sched`` drops the edge while the aligned reset
       acts one edge late, and ``out_data[0]`` is written twice with two pointer steps
     - hazard
     - ``cg_sched``'s enable also takes ``r_valid`` and a nonzero ``out_count``, both on the aligned reset
     - hazard seeds: the first version tears 47 transmit writes on 8 of 8 seeds, the revision none
     - fixed in the change
   * - 3
     - ``m_valid`` cleared one edge before the count
     - hazard
     - none: ``m_valid`` reaches the write only through ``r_valid``, which takes or skips a whole beat
     - hazard seeds with ``m_valid`` or ``r_valid`` live at core events; no variant with ``r_valid`` on the
       domain reset was run, so the test's power to show this case is argued, not shown
     - argued
   * - 4
     - ``rst_core_n`` just before the edge after a register data load
     - cannot tell
     - the toggle steps from ``acknowledge_due``, a copy of ``served`` on the aligned reset, so accesses are
       acknowledged two core cycles later than in release 1.1
     - hazard seeds at register accesses; the first version failed once in a trial of the model, and the final
       model does not show the fault on either version
     - fixed in the change, not shown by a failing test
   * - 5
     - scan shift: the new flip-flops outside the chains
     - requirement conflict
     - none needed: the floorplan stage makes every flip-flop a scan cell and the scan stage stitches it; an
       engineering change on a routed database has to stitch them itself
     - not run: the scan shift simulation needs a database with the change
     - open until the change is laid out
   * - 6
     - flush of each FIFO after a reset in the cycle in which the request falls, and of the register handshake
     - cannot tell
     - none: a request rises again only after the far side has seen it at 0
     - hazard register events aimed at the request toggle; no test measures the flush time after such a reset
     - argued
   * - 7
     - all four resets together, and power-up with the new flip-flops at random values
     - cannot tell (together), safe (power-up)
     - none
     - every seed starts from random register values; no four-state run and no overlap test of the change
     - not tested
   * - 8
     - the assertion path from ``stage_aligned`` through the clear pins, and its settling time
     - open point
     - none: the release is timed by recovery and removal, the clear arcs are not timed, and no MTBF figure is
       given for the one-stage capture
     - none
     - open
   * - 9
     - ``rx_ready``, ``tx_valid`` and ``reg_ack`` still change asynchronously at assertion
     - open point
     - none
     - none
     - open, outside the change

The change is visible at the ports: register accesses are acknowledged two core cycles later, an access that was
carried out but not acknowledged before a core reset is carried out again, one more beat can be written into each
FIFO at assertion, and the ports stay closed longer after a second flush. *Herat-SAR ports and registers* and the
plan's reset windows have to state these before the change is released.

Found during design
-------------------

These faults and weaknesses were found by the protocol models, the testbench and the first flow runs. The fixes are
in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 16 8

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - The link stalls in mid-payload past ``TIMEOUT``. The scanner frees the context of the segment still
       arriving, the rest of the payload is written into free cells, and a failing eop releases the chain again.
     - high
     - The scanner skips the context of the segment in progress.
     - ``+test=timeout``, reassembly model
     - bench run and model pass
   * - 2
     - A receive reset writes back the record from before a restart or a failed header, which names a chain already
       released.
     - high
     - After a restart the context goes to IDLE, and a failed or dropped header's outcome stands.
     - ``+test=resets``, reassembly model
     - bench run and model pass
   * - 3
     - Just after a release into an empty free list, a header can fail for want of cells in the prefetch while the
       free list holds enough.
     - low
     - None. The specification states that the cell check counts the prefetch, and the bench allows either outcome
       within a few cycles of such a release.
     - ``+test=interleave``, context pipeline model
     - bench run and model pass
   * - 4
     - The failure operation of a segment that ends on header beat 1 could act on a segment that its header had
       dropped, failing another source's PDU.
     - medium
     - The failure operation issues one cycle after the header operation and acts only if the header accepted the
       segment.
     - ``+test=errors``, reassembly model
     - bench run and model pass
   * - 5
     - The first synthesis gave 50,925 cells at eight classes against the planned 37,000.
     - medium
     - ``NUM_CLASSES`` is 4 (41,857 cells). The buffer manager's flip-flop tables are twice their estimate, and
       the design is not cut to reach the plan's figure. Dropping the leaf clock gates then took the frozen netlist
       to 51,067 cells (finding 6 below).
     - first synthesis, run r01; frozen netlist, run r08
     - open: 38% over the planned size, within the specification's 74,000
   * - 6
     - The first trial clock tree put ``core_clk`` sinks between 3.60 and 5.02 ns: three levels of gating (mux,
       root gate, leaf gate) and a tree builder that pads every branch to the slowest.
     - high
     - Root gates at the middle of the central band behind a buffered trunk, a drive buffer beside each root gate,
       no leaf gates, the tree builder below the trunk only, and a balancing step that delays early subtrees,
       leaf groups, SRAM pins and port registers.
     - clock-tree stage and the project's clock check, runs r07 to r11
     - open: by the project's check on the extracted layout at ss, insertion 4.491 ns against 4.0 and skew 1.050 ns against 0.7 aside from the scheduled offsets (run r10); 4.727 and 1.335 ns in run r11, whose input-capture delays close timing and widen the clock
   * - 7
     - Global routing of the first placement overflowed at 4,215 gcells, most of them over the macro rows, because
       about 2,500 nets join the read channel to the logic below the south row through three 60 um gaps.
     - high
     - The macro rows stand along the north and south edges with their read ports facing one central band, so that
       no net crosses a row to join two parts of the logic.
     - global route, runs r06, r09 and r10
     - fixed: no overflow at r06 and r10; at r09 two units, each in a gcell of no capacity at an SRAM pin
   * - 8
     - The flow estimated wires with the technology LEF's capacitance, about 40% of the platform's values fitted to
       extraction, so the flow read 4.21 ns of insertion delay where the project's clock check read 5.06 ns on the
       same tree.
     - high
     - Every stage estimates with the fitted values.
     - runs r07 and r08
     - fixed
   * - 9
     - After the tree, the ``dsp_in_class`` input paths into the segmenter's per-class state miss setup: about 20
       levels of logic behind the port, a 6.7 ns input budget counted from the mean register arrival, and the
       capturing registers clocked 0.31 ns before the mean and derated early.
     - high
     - Not fixed. Sizing does not close it (no progress in 500 repair iterations at global route); a capture clock
       later than the mean, within sign-off's port-register window, or a register stage in the RTL would.
     - route stage, runs r09 to r11
     - fixed at sign-off in run r11 with the capturing registers delayed up to 0.3 ns after the mean, which
       widened the ``core_clk`` skew (finding 6 above). Since run r12 every DSP port has a register of its own in
       the RTL and the delays are gone
   * - 10
     - With the port registers in place, a DSP start reached the token buckets through about 50 levels: the take
       decision, the byte count, the refund and two adders in series in the scheduler. It missed setup by 0.44 ns
       on the placement and by 0.79 ns after the tree in a trial layout of the run r12 netlist.
     - high
     - The scheduler charges before the refund and adds the refund last, and the segmenter forms the refund from
       registers and the beat's size with the take decision selecting last. Yosys equivalence proves both modules
       unchanged.
     - run r12
     - see *Herat-SAR runs*, run r12
   * - 11
     - The DSP port registers, moved to their pins after placement, left their logic in the band, and a start
       reached the buckets through 2.1 ns of wire (setup -3.05 ns after timing-driven placement).
     - high
     - The placement stage fixes the port registers at their pins before global placement, so the placer pulls
       their logic east.
     - run r12
     - see *Herat-SAR runs*, run r12
