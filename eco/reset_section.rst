Reset assertion and capture windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain reset asserts asynchronously, so it can clear a register in the last fraction of a nanosecond before an
edge. Any register without reset whose enable or data input depends on a register that the reset clears then sees
that input change inside its capture window. Its bits can each take the old or the new value, and a FIFO pointer or
register toggle that steps at the same edge can disagree with the entry behind it. The far side is not in reset, so
it reads that entry as soon as the pointer or toggle has crossed, unless it sees the flush request first. This
section lists every path from a reset assertion to a write enable, a pointer or toggle step or a read-data
register, and gives the change that closes the paths that can tear a word (*Herat-SAR design review*, Fourth review,
case 7).

Traced paths
^^^^^^^^^^^^

The table follows each reset from its ``reset_sync`` output (``rx_rst_n``, ``core_rst_n``, ``tx_rst_n``,
``reg_rst_n``) through the registers that it clears. A path can tear when the register that it reaches has no reset
and a word or step that it captures can later be read by a side that is not in reset. Requests, acknowledges,
pointers and toggles reach the far side through ``sync_bit`` from registers, so a synchronizer only ever samples a
value that changes at an edge of its source, except the far-reset synchronizers, which sample ``rst_out_n`` and
resolve its asynchronous fall in their two stages.

.. list-table::
   :header-rows: 1
   :widths: 4 12 18 26 20 20

   * - #
     - reset
     - register cleared
     - logic
     - register reached
     - tear
   * - R1
     - ``rst_rx_n``
     - ``write_pending`` of the receive FIFO
     - ``write_flush``, ``write_ready``, ``write_valid``, ``write_enable``
     - FIFO entry, ``write_pointer``, ``write_gray``
     - yes, the core reads the entry once the Gray pointer has crossed
   * - R2
     - ``rst_rx_n``
     - ``beat_valid`` of the receive port
     - ``write_valid``, ``write_enable``
     - FIFO entry, ``write_pointer``, ``write_gray``
     - yes, as R1
   * - R3
     - ``rst_rx_n``
     - none, the reset enters the gate enable directly
     - ``cg_rx_fifo`` enable, ``rx_beat_load | rx_fifo_write | ~rx_rst_n``
     - gated clock of the FIFO entries and the beat register
     - yes while ``rx_fifo_write`` falls with the reset, since the enable can dip and drop the entry's edge while the
       pointer, on the free clock, steps
   * - R4
     - ``rst_rx_n``
     - ``write_pending``
     - ``rx_ready``, ``accept``
     - beat register ``write_data``
     - no, ``beat_valid`` is cleared at once, so the torn beat is never written
   * - R5
     - ``rst_rx_n`` with the far reset seen
     - none, the clear is in the next-state logic
     - ``write_both_reset``
     - ``write_acknowledge``
     - no, a single bit that crosses through a ``sync_bit``, and the pending flag holds the side in flush
   * - R6
     - ``rst_core_n``
     - ``read_pending`` of the receive FIFO
     - ``read_flush``, ``read_valid``, ``read_enable``
     - ``read_pointer``, ``read_gray``, parser input registers
     - no, one Gray bit changes, the binary pointer is cleared by the flush before it is used, and the parser is in
       reset
   * - T1
     - ``rst_core_n``
     - ``write_pending`` of the transmit FIFO
     - ``txf_flush``, ``write_ready``, ``write_enable``
     - FIFO entry, ``write_pointer``, ``write_gray``
     - yes, the transmit port reads the entry once the Gray pointer has crossed
   * - T2
     - ``rst_core_n``
     - ``out_count`` of the scheduler
     - ``txf_valid``, ``write_enable``
     - FIFO entry, ``write_pointer``, ``write_gray``
     - yes, as T1
   * - T3
     - ``rst_core_n``
     - ``r_valid``, ``aborting_q``
     - ``push``, ``halt``, ``push_position``
     - ``out_count``, ``out_data``
     - yes when ``out_count`` alone is clock-aligned and its reset arrives one edge late, since a torn count and a
       torn ``out_data[0]`` are then written at the next edge
   * - T3a
     - ``rst_core_n``
     - ``m_valid``
     - ``r_valid`` next state, ``occupancy``, ``issue``
     - ``r_valid``, send state
     - no, ``r_valid`` is one bit that takes or skips a whole beat, and a beat pushed one edge after assertion is
       never written, because ``out_count`` clears just after that edge
   * - T4
     - ``rst_core_n``
     - ``cfg_local_id``
     - ``header0``, ``push_data``
     - ``out_data``
     - yes under the same condition as T3, for a header beat
   * - T5
     - ``rst_core_n``
     - none, the reset enters the gate enable directly
     - ``cg_tx_fifo`` enable, ``tx_fifo_write | ~core_rst_n``
     - gated clock of the FIFO entries
     - yes while ``tx_fifo_write`` falls with the reset, as R3
   * - T6
     - ``rst_core_n``
     - ``record_count``, ``send_valid`` and the other terms of ``cg_sched_enable``
     - ``cg_sched`` enable, ``cg_sched_enable | ~core_rst_n``
     - gated clock of ``out_count`` and ``out_data``
     - no in the RTL before the change, where ``out_count`` clears at once, but yes once ``out_count`` is on the aligned
       reset, since a dropped edge then leaves a torn or unshifted ``out_data[0]`` that is written at the next
       edge when the aligned reset is one edge late
   * - T7
     - ``rst_tx_n``
     - ``read_pending`` of the transmit FIFO, ``tx_valid``
     - ``read_flush``, ``read_valid``, ``read_ready``, ``read_enable``
     - ``read_pointer``, ``read_gray``, transmit port register
     - no, the port register has a reset and the flush drops the beat
   * - G1
     - ``rst_reg_n``
     - ``flush_pending``, ``state``
     - ``flush``, ``capture``
     - ``hold_write``, ``hold_address``, ``hold_data``
     - no, ``state`` returns to ``IDLE`` at once, so ``request_toggle`` does not step and the next access reloads the
       holding registers before the core reads them
   * - G2
     - ``rst_reg_n``
     - ``state``
     - ``state == SEND``
     - ``request_toggle``
     - no, the holding registers were loaded an edge earlier and stay, and the toggle crosses through a ``sync_bit``
   * - G3
     - ``rst_reg_n``
     - ``reg_ack``, ``reg_rdata``
     - none
     - host registers
     - no inside the block, both clear together
   * - G4
     - ``rst_core_n``
     - ``busy`` of the register file
     - ``access``
     - ``core_rdata``, ``acknowledge_toggle``
     - yes, the toggle can step while the read data is torn or not loaded, and the port returns that word
   * - G5
     - ``rst_core_n``
     - none, the reset enters the gate enable directly
     - ``cg_reg`` enable, ``busy | ~core_rst_n``
     - gated clock of ``core_rdata``
     - yes, a dropped edge leaves the previous access's data while the toggle steps
   * - G6
     - ``rst_core_n``
     - configuration registers, counters, status of the other units
     - ``read_value``
     - ``core_rdata``
     - yes, even with ``busy`` steady, so moving ``busy`` alone to a later reset does not close G4
   * - G7
     - ``rst_reg_n`` with ``rst_core_n``
     - none, the clear is in the next-state logic
     - ``both_reset``
     - ``core_flush_acknowledge``
     - no, as the metastable case in *Power-up*
   * - G8
     - ``rst_core_n``
     - ``served``, once the acknowledge waits for it
     - toggle enable
     - ``acknowledge_toggle``
     - yes, the toggle can go metastable and show the port a step that it never makes, so the next access is
       acknowledged at once with the previous word

Clock-aligned reset
^^^^^^^^^^^^^^^^^^^

The change gives the receive and core domains a second reset output, ``rst_aligned_n``. Inside ``reset_sync`` a
third flip-flop, ``stage_aligned``, samples the synchronizer's output ``stage_second`` at every edge and has no
asynchronous clear. The reset port clears ``stage_second`` at once, so ``stage_aligned`` falls at the first edge
after the reset port falls, or one edge later when the clear reaches ``stage_second`` too late for that edge. It
rises one edge after ``stage_second``, so the aligned reset is released one edge after the domain reset. Its output
is ORed with ``scan_mode`` like ``rst_out_n``. ``stage_first`` feeds ``stage_second`` alone, as a synchronizer's
first stage must, and the crossing check of sign-off holds it to that. The registers that decide a FIFO write, the
beat behind it and the register acknowledge take this reset in place of the domain reset, so they change only just
after an edge. You keep every other register on the domain reset, so ports still close at assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - register
     - domain
     - change
   * - ``stage_aligned``
     - ``rx_clk``, ``core_clk``
     - new flip-flop in ``reset_sync``, unconnected and removed in the ``tx_clk`` and ``reg_clk`` instances
   * - ``write_pending`` (receive FIFO)
     - ``rx_clk``
     - set by ``rx_rst_aligned_n``
   * - ``beat_valid``
     - ``rx_clk``
     - cleared by ``rx_rst_aligned_n``
   * - ``write_pending`` (transmit FIFO)
     - ``core_clk``
     - set by ``core_rst_aligned_n``
   * - ``out_count``, ``r_valid``, ``aborting_q``
     - ``core_clk``
     - cleared by ``core_rst_aligned_n``
   * - ``cfg_local_id``
     - ``core_clk``
     - cleared by ``core_rst_aligned_n``
   * - ``served``
     - ``core_clk``
     - new flip-flop in the register file, cleared by ``core_rst_n``
   * - ``acknowledge_due``
     - ``core_clk``
     - new flip-flop in the register file, cleared by ``core_rst_aligned_n``

Five pieces of logic change with it.

* The write side's request still rises at the first edge after assertion, because its next state also takes the
  inverted domain reset.
* The receive port offers ``rx_ready`` as its internal ``beat_ready`` ANDed with ``rx_rst_n``, so the link sees
  ready fall at assertion, while the beat register and ``beat_valid`` load from ``beat_ready``, which changes only
  at edges.
* ``cg_sched_enable`` also takes ``r_valid`` and ``out_count != 0``. Both are on the aligned reset, so the scheduler
  gate stays open through an assertion whenever the output stage holds or takes a beat, and the edge that shifts
  the beat just written to the FIFO is never dropped. In normal operation the two terms change nothing, because a
  record is counted in ``record_count`` while any of its beats is in the stage.
* The acknowledge toggle steps two edges after the access. ``served`` copies ``access`` on the core reset, which
  holds it at 0 from the assertion on, so a word that the assertion tore in ``core_rdata`` is never acknowledged.
  ``acknowledge_due`` copies ``served`` on the aligned reset and enables the toggle. ``served`` itself can fall
  inside a capture window, and a toggle that took it directly could go metastable and show the port a step that it
  never makes.
* ``busy`` starts no access while ``served`` or ``acknowledge_due`` is 1.

The register read path cannot be closed by moving registers, because the read value comes from registers all over
the core (G6). A reset asserted before the access edge therefore leaves the request waiting through the reset, and
it is served again.

Compared with the RTL before the change the change adds four flip-flops and moves the reset net of 23 others. It adds two
OR gates for ``scan_mode``, one input each to ``rx_ready`` and the two request next-state ORs, two inputs to
``busy`` and two to ``cg_sched_enable``, and moves two existing inputs (``accept`` from ``rx_ready`` to
``beat_ready``, and the toggle enable from ``access`` to ``acknowledge_due``). Against the first version it adds
``acknowledge_due``, one input to ``busy`` and the two inputs to ``cg_sched_enable``.

``make synth`` on a copy of the checkout with the changed RTL, and on one with the RTL before the change, gives the figures
below. The four new flip-flops are ``served`` and ``acknowledge_due`` (``dfrtp``) and the two used ``stage_aligned``
cells (``dfxtp``). The fall in cells and area is the logic mapper's own variation rather than the change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - flip-flops
     - cells
     - area (µm²)
   * - released
     - 9,542
     - 56,039
     - 416,934
   * - revised change
     - 9,546
     - 55,816
     - 415,943

With the change in place in a copy of the checkout, ``signoff run signoff/herat_sar.toml -j 4 --only design,bench``
passes all 14 design items and all 19 items of the existing testbench. No other sign-off group was run on it.

Power-up, scan shift and flush
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At power-up ``stage_aligned`` starts at a random value and follows ``stage_second`` from the first edge of its
clock, so the registers on the aligned reset are set one edge after those on the domain reset and released one edge
after them. A random 1 in ``acknowledge_due`` copies the request toggle once, which the register flush after release
does again. The acknowledge clears and the far-reset synchronizers still use ``rst_out_n``, so the overlap of 80 ns
in *Power-up* is unchanged. You must still run the clocks while the resets are held.

In scan shift ``scan_mode`` holds ``rst_aligned_n`` at 1, as it holds ``rst_out_n``, so no register is cleared
while the chains shift. The floorplan stage swaps every flip-flop for its scan cell, and ``flow/scan.tcl`` stitches
every scan cell of each clock, so ``stage_aligned``, ``served`` and ``acknowledge_due`` join their domain's chain
without any change to the RTL or the scripts.

In the flush handshake the pending flag is set at the first edge after assertion, or the second when
``stage_aligned`` resolves late, and the request rises at the first edge from the inverted domain reset. At that
edge the side can complete one more transfer that was decided before the assertion, and with ``stage_aligned``
late also one at the second edge. Each is written whole with its pointer step, from registers that held at that
edge. A request falls only while the far acknowledge reads 1 and can rise again only once it reads 0, so the far
side has always seen the request at 0 before it rises again, and no short low pulse can be missed. A reset asserted
in the cycle in which the request falls after step 3 starts a new flush after step 5, as a reset asserted just
after the fall does in the RTL before the change. The windows in *Reset windows* then grow by the rest of the earlier flush.

The pending flag is released with the aligned reset, one edge after the domain reset, so it is cleared at the fourth
edge after the reset port rises instead of the third, and the request can fall at the fifth edge at the earliest. A
flush of the receive FIFO after a long reset therefore ends one ``rx_clk`` cycle later than the plan's bound from
release (4a + 5c + 5a becomes 5a + 5c + 5a, 227 ns instead of 211 ns), and a flush of the transmit FIFO from the
core side one ``core_clk`` cycle later. The bounds from assertion do not change, because the request still rises at
the first edge from the domain reset. Nothing else changes in the extra edge. The registers on the domain reset
first load at the third edge after the rise, from registers that still held their reset values, so every other
register on the aligned reset would load its reset value at that edge anyway (``out_count``, ``r_valid`` and
``aborting_q`` from ``m_valid`` and ``record_count`` at 0, ``beat_valid`` from a ready held at 0 by the pending
flag, ``cfg_local_id`` and ``acknowledge_due`` from ``busy`` and ``served`` at 0). ``rx_ready`` and the transmit
FIFO's ready stay at 0 while the pending flag is set, so no beat is taken before the flush is over. The register
handshake is not changed, because the core's flush acknowledge has no reset and ``acknowledge_due`` is released
before the first access after a core reset can reach it.

In the register handshake the toggle copies ``request_synced`` at every edge of a flush, which is exactly the step
that ``acknowledge_due`` makes, and an access needs the flush at 0. A flush that starts while ``served`` or
``acknowledge_due`` is 1 therefore leaves the toggles as a flush alone does.

A register access is acknowledged two core cycles later than in the RTL before the change. An access that the core
has not acknowledged when a core reset asserts waits and is carried out again after the reset, as *Herat-SAR ports
and registers*, Register access during resets, gives it, so a write then takes effect after the reset and a read
returns the value after the reset. ``cfg_local_id`` is cleared one or two core edges after assertion, and a FIFO
flush after release ends one cycle of the reset side later, as the plan's window table gives it.

Timing
^^^^^^

``stage_aligned`` samples ``stage_second``, which the reset port clears asynchronously, so at assertion it can go
metastable like the first stage of a synchronizer. The same holds for ``write_request``, whose next state takes the
inverted domain reset. Each has the rest of the period to settle, and no MTBF figure has been worked out. At release
``stage_second`` changes only at an edge, so ``stage_aligned`` samples a settled value. The release of the aligned
reset is covered by recovery and removal checks. The path from ``stage_aligned`` through the clear pins of the 24
registers to the next edge is not timed, because the timing setup leaves clear arcs out.

The root gate enables still OR in ``~core_rst_n`` and ``~rx_rst_n`` asynchronously. ``tx_fifo_write``,
``rx_fifo_write`` and ``rx_beat_load`` come from registers that hold at an edge, so those enables can only rise at
assertion. The ``cg_sched`` enable can still dip, but only while ``r_valid`` and ``out_count`` are 0, when no
register on the write path changes at that edge. The ``cg_reg`` enable can dip at the access edge, where ``served``
blocks the acknowledge. A rising enable can give a runt edge, which is harmless only because every register on the
write path behind ``cg_rx_fifo``, ``cg_tx_fifo`` and ``cg_sched`` loads under its own enable (``accept``,
``write_enable``, ``r_valid`` or ``shift``).

Torn-word test
^^^^^^^^^^^^^^

Zero-delay RTL simulation has no capture window, so the testbench in ``eco/tb`` builds one. It runs two copies of
the design in lockstep with the same inputs. At each reset event one copy sees the assertion 0.05 ns before an edge
of the reset's domain and the other 0.05 ns after it. A VPI model then resolves every register and memory word that
the two copies captured differently, taking each differing bit from one copy at random, and copies the result into
both. It does this 0.1 ns after the late assertion, so that registers of other domains see a settled value, and
again after the clock falls, because a gated clock left high in one copy falls only there. Registers with an
asynchronous reset keep the late copy's value, since their reset pin set them. Yosys lists the registers, memories
and reset kinds of the RTL under test, so the model needs no knowledge of either version. The copies are compared
before and after every event and must agree.

Traffic runs at full rate into both FIFOs, with a host reading three registers in turn and writing the local ID.
Every entry that the core reads from the receive FIFO must be a beat that the link offered, every entry that the
transmit port reads must be a beat that the scheduler offered and must not repeat a payload beat, and every
``reg_rdata`` must be a value that its register held.

Each run has two parts.

* The standard seeds draw resets of all four domains at random. Core events are aimed at a register access, at a
  transmit FIFO write with at most two entries in use, or at a free edge, and receive events at a FIFO write or a
  free edge.
* The hazard seeds add the cases that the review named. Every synchronizer takes one or two more cycles at random
  (``eco/tb/sync_jitter.sv``, which draws the same delays in both copies). In half of the core and receive events
  the early copy's ``stage_aligned`` is forced to take the assertion one edge late, and the registers on the
  aligned reset are then resolved bit by bit, because they captured their data input. In an independent half the
  early copy's root gates sample their enable without the inverted reset term, as when the cleared terms arrive
  first. Most core events are aimed at transmit writes of a payload beat with ``m_valid`` or ``r_valid`` at 1, or
  at the edge after a register access, and register events at the request toggle. Every transmit FIFO write with
  a pointer step must carry a beat that the scheduler offered before the captures were resolved, since the port
  can read it before the request when the request crosses a cycle later.

You run it with

.. code-block:: sh

   make eco-reset-test

which reverses the patch on a copy in ``build/herat_sar/eco_reset/before`` and runs the test there, where it must
fail, applies the first version (``eco/reset_assert_v1.patch``) to another copy, where it must fail too, and runs
it on ``rtl/``, where it must pass. Each run builds with Icarus under ``$BUILD``, runs seeds 1 to 8 with 40 standard events
and seeds 1 to 8 with 60 hazard events, four at a time, in about 3 minutes (152 s for the RTL before the change and 173 s for the revised one), and exits with 1 on any torn or
repeated word, hang, lockstep loss or missing verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 22 20 12

   * - RTL
     - seeds
     - events (core, rx, tx, reg)
     - words checked (rx, tx, reg)
     - torn words (rx, tx read, reg, tx write)
     - seeds failed
   * - released
     - standard
     - 140, 90, 53, 37
     - 62,949, 52,482, 2,433
     - 22, 1, 24, 0
     - 8 of 8
   * - released
     - hazard
     - 350, 81, 0, 49
     - 119,964, 99,312, 4,704
     - 20, 1, 25, 0
     - 8 of 8
   * - first version
     - standard
     - 143, 98, 51, 28
     - 63,455, 55,410, 2,573
     - 0, 0, 0, 0
     - 0 of 8
   * - first version
     - hazard
     - 354, 76, 0, 50
     - 125,736, 107,999, 5,076
     - 0, 0, 0, 47
     - 8 of 8
   * - revised
     - standard
     - 145, 97, 50, 28
     - 66,402, 55,561, 2,462
     - 0, 0, 0, 0
     - 0 of 8
   * - revised
     - hazard
     - 368, 59, 0, 53
     - 131,170, 107,990, 4,864
     - 0, 0, 0, 0
     - 0 of 8

No repeated word was found in any run. Each of the first version's 47 torn writes follows a core event in which
the gate enables dipped (case b of the review), 32 of them aimed at a transmit write and the rest at a register
access that met a write. The scheduler gate dropped the edge in one copy, the
resolved ``out_data[0]`` mixed the written beat with the next one, and with ``write_request`` resolved to 0 and
``out_count`` still set, that word was written with a second pointer step. In the revised RTL the hold terms keep
the gate open, and the hazard seeds ran 197 events at transmit writes with a live pipeline, about half of them with
``stage_aligned`` late, without a torn write. The revised rows are from the RTL in which ``stage_aligned`` samples
``stage_second``. The released and first-version rows did not change, since those runs do not depend on the patch.

The test has limits that you should know.

* The port never read one of the first version's torn writes in these seeds, because the request usually crossed
  with the pointer or a header beat was held back. The write check stands in for that read.
* No variant with ``r_valid`` or ``cfg_local_id`` back on the domain reset was run, so the test's power to find
  T3 and T4 is argued, not shown. ``aborting_q`` is never 1 outside a transmit flush and is not reached.
* The register acknowledge fault of the first version (G8) showed once in a trial run, when the model still
  resolved captures half a period after the edge. Neither version shows it with the final model, so the fix rests
  on the argument above.
* The runt edge of a rising gate enable is not modeled, because the latch of the kit's clock gate is not a variable
  that the model can resolve. Bits resolve to 0 or 1, and metastability is left out.
* Overlapping resets, the flush windows after a reset in the cycle in which a request falls, and the link's and
  host's capture of ``rx_ready``, ``tx_valid`` and ``reg_ack`` at assertion are not checked.
