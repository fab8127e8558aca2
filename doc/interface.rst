Herat-SAR ports and registers
=============================

This is what you see at the ports and registers of ``herat_sar``. The behaviour behind them (segment format, header
checks, context loop, scheduling) is given in *Herat-SAR design plan*, and this document uses its terms. Wherever
two requests can meet on one address or resource, the outcome is given here, or the order is stated to be free, in
which case a testbench must accept either order.

Ports
-----

The module has one parameter, ``NUM_CLASSES`` (default 4, range 4 to 12). Every data port but ``dsp_out`` uses
valid/ready: a beat moves on a rising edge where valid and ready are both 1, and valid never waits for ready.
``dsp_out`` has a ready latency, given in the DSP ports section. Once valid is 1 the data
and sideband stay stable until the beat moves. ``*_mod`` gives the valid bytes of a beat with eop, with 0 meaning
8, and is 0 on other beats. Bytes are little-endian within a beat. Port delays are counted from the mean clock
arrival at the port registers.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - 75 MHz core clock
   * - ``rx_clk``
     - in
     - 1
     - 62.5 MHz link receive clock, asynchronous
   * - ``tx_clk``
     - in
     - 1
     - 62.5 MHz link transmit clock, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - 25 MHz register clock, asynchronous
   * - ``scan_clk``
     - in
     - 1
     - 25 MHz scan shift clock
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``, ``rst_reg_n``
     - in
     - 1 each
     - active-low resets of the four domains, asserted asynchronously, released through a synchronizer
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` in every domain and holds every reset inactive
   * - ``scan_en``
     - in
     - 1
     - shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, 0 in the RTL

.. list-table:: Link receive, west, ``rx_clk``, 6.4 ns of 16 ns input and output delay
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``rx_valid``
     - in
     - 1
     - beat valid
   * - ``rx_ready``
     - out
     - 1
     - block takes the beat
   * - ``rx_data``
     - in
     - 64
     - header or payload beat
   * - ``rx_sop``
     - in
     - 1
     - header beat 0
   * - ``rx_eop``
     - in
     - 1
     - last beat of the segment
   * - ``rx_mod``
     - in
     - 3
     - valid bytes of the eop beat
   * - ``rx_err``
     - in
     - 1
     - segment bad, read with ``rx_eop``

.. list-table:: Link transmit, west, ``tx_clk``, 6.4 ns of 16 ns input and output delay
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``tx_valid``
     - out
     - 1
     - beat valid
   * - ``tx_ready``
     - in
     - 1
     - link takes the beat
   * - ``tx_data``
     - out
     - 64
     - header or payload beat
   * - ``tx_sop``
     - out
     - 1
     - header beat 0
   * - ``tx_eop``
     - out
     - 1
     - last beat of the segment
   * - ``tx_mod``
     - out
     - 3
     - valid bytes of the eop beat
   * - ``tx_err``
     - out
     - 1
     - segment cut short, only with ``tx_eop`` on the closing beat after a core reset

.. list-table:: DSP out, east, ``core_clk``, 6.7 ns input and output delay
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``dsp_out_valid``
     - out
     - 1
     - beat valid
   * - ``dsp_out_ready``
     - in
     - 1
     - DSP will take every beat shown in the cycle after next
   * - ``dsp_out_data``
     - out
     - 64
     - PDU bytes, byte 0 of the PDU in ``[7:0]`` of its first beat
   * - ``dsp_out_sop``
     - out
     - 1
     - first beat of a PDU
   * - ``dsp_out_eop``
     - out
     - 1
     - last beat of a PDU
   * - ``dsp_out_mod``
     - out
     - 3
     - PDU length mod 8 on the eop beat
   * - ``dsp_out_stream``
     - out
     - 16
     - stream ID, on every beat
   * - ``dsp_out_class``
     - out
     - 4
     - class, on every beat

.. list-table:: DSP in, east, ``core_clk``, 6.7 ns input and output delay
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``dsp_in_valid``
     - in
     - 1
     - beat valid
   * - ``dsp_in_ready``
     - out
     - 1
     - block takes the beat at this edge
   * - ``dsp_in_data``
     - in
     - 64
     - PDU bytes
   * - ``dsp_in_sop``
     - in
     - 1
     - first beat of a PDU
   * - ``dsp_in_eop``
     - in
     - 1
     - last beat of a PDU
   * - ``dsp_in_mod``
     - in
     - 3
     - valid bytes of the eop beat
   * - ``dsp_in_stream``
     - in
     - 16
     - stream ID, read on the sop beat
   * - ``dsp_in_class``
     - in
     - 4
     - class, on every beat
   * - ``dsp_in_class_ready``
     - out
     - 16
     - bit c is 1 when class c can start a segment, and bits at and above ``NUM_CLASSES`` are 0. It counts every
       start taken two or more edges earlier.

.. list-table:: Registers, south, ``reg_clk``, 18 ns input and output delay
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``reg_req``
     - in
     - 1
     - access request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is 1, 0 for a write

Link ports
~~~~~~~~~~

``rx_`` and ``tx_`` carry segments in the format of the plan's Segment format section. ``rx_ready`` is 1 whenever
the receive FIFO has space, no flush is in progress and the core is ready, as the receive side sees it through a
two-stage synchronizer. The core reads the FIFO at one
beat per core cycle, so ``rx_ready`` stays 1 for a link that sends a beat every ``rx_clk`` cycle, and a 256-byte
segment crosses ``rx_`` in 34 cycles. A 256-byte segment likewise leaves on ``tx_`` in 34 consecutive ``tx_clk``
cycles while ``tx_ready`` is 1 and the scheduler has the segment staged.

``tx_`` sends each segment whole once it has started, apart from a reset. A segment starts only when five of its
beats, or the whole of a shorter one, have crossed into ``tx_clk`` (the plan's Transmit FIFO section), so
``tx_valid`` rises a few cycles after the scheduler begins the segment. Segments of one class leave in the order
they were staged. The interleaving of classes follows deficit round robin over the segments that are queued when
the scheduler makes each choice, which depends on timing, so a testbench compares each class's own sequence.

DSP ports
~~~~~~~~~

Every ``dsp_`` input is sampled by a register at the port, and every ``dsp_`` output comes straight from a
register, so the DSP has the whole 6.7 ns budget on both sides. The registers are named after their ports with the
suffix ``_port`` (``dsp_in_data_port``, ``dsp_out_ready_port`` and so on), and no other register in the design has
that suffix.

``dsp_out`` sends whole PDUs, each in ceil(length/8) consecutive cycles while ``dsp_out_ready`` is held at 1. After a
stall the PDU goes on, without a gap, from the first cycle that ``dsp_out_ready`` allows. PDUs of one class leave in
the order their end segments completed at ``rx_``. Classes share the port in round robin, one PDU
at a time, so the interleaving of classes depends on timing and a testbench compares each class's own sequence.

``dsp_out_ready`` has a ready latency of two cycles, because the block registers it before it can act on it. Number
the rising edges n. The block shows a beat (``dsp_out_valid`` at 1) in the cycle that begins at edge n+1 only if
``dsp_out_ready`` was 1 at edge n, and the DSP takes every beat shown, at edge n+2 at the end of that cycle. There
is no stall of a shown beat. A DSP whose ``dsp_out_ready`` is 0 at edge n can therefore still receive a beat in the
cycle that begins at edge n, and one that holds it at 1 receives a PDU in consecutive cycles.

.. list-table:: ``dsp_out_ready`` and the beats it allows
   :header-rows: 1
   :widths: 30 35 35

   * - ``dsp_out_ready`` at edge n
     - ``dsp_out_valid`` in the cycle after edge n+1
     - beat taken
   * - 0
     - 0
     - none
   * - 1
     - 1 if a beat is ready in the block, else 0
     - at edge n+2

The DSP sends PDUs on ``dsp_in`` under ordinary valid/ready, and these rules.

* A PDU starts with ``dsp_in_sop`` and ends with ``dsp_in_eop``, and has 1 to 4096 bytes. Its beats carry its class
  on ``dsp_in_class``, and its stream ID is read from the sop beat.
* A segment boundary falls after every MTU bytes of a PDU and at its eop. Between two boundaries all beats belong to
  one class. At a boundary the DSP may switch to any class, including the start or continuation of another class's
  PDU.
* A beat that starts a segment of class c may be sent only under ``dsp_in_class_ready[c]`` at 1, which means that
  the bit was 1 in a cycle in which ``dsp_in_valid`` showed the beat. The DSP holds a shown beat until it moves, so a
  start shown under a 1 stays sent under a 1 through a stall in which the bit falls. The block captures the bit
  with each beat at the port, so whether a start was sent under a 1 depends only on the cycles that showed that
  beat. Within a segment only ``dsp_in_ready`` applies.
* ``dsp_in_ready`` and every bit of ``dsp_in_class_ready`` are 0 while the core is in reset or initialising.
* ``dsp_in_class_ready[c]`` is 1 when a slot is free, class c holds fewer than two slots, and class c is unshaped
  (``RATE[c]`` = 0) or its bucket holds at least MTU bytes. It counts every segment start taken two or more edges
  earlier. A start taken at the edge just before is not yet counted, so after the last free slot is taken every bit
  is 0 from the cycle after next. Bit c is 0 in the cycle in which a start of class c is first counted, whatever
  room is left, because the block sees the start's charge to the slots and the bucket one cycle later. A start that
  waits in the block is counted, and every beat held behind it counts as a start of its own class until it leaves
  the skid buffer. A shaped class's bit is also 0 for one cycle after a refill or refund takes its bucket above
  ``BURST[c]``, and after a write of ``BURST[c]`` below the bucket, because the bucket is cut back to ``BURST[c]`` in
  the next cycle. When a start of the class is charged in that cycle, the cut waits one more cycle.
* A start sent while its class bit was 1 is taken, even when the start taken at the edge before it used the room
  that the bit showed. It then holds a third slot of its class, or takes the class's bucket below zero by up to
  one MTU, and bit c stays 0 until the class holds fewer than two slots and its bucket is back at MTU bytes or
  more. It waits only when no slot is free at all, because the start before it took the last one. It then waits
  in the block, with ``dsp_in_ready`` at 0 for the whole wait, until the scheduler frees a slot after the last beat
  of the segment it is reading, and is then taken. Every bit is 0 while no slot is free, so the wait holds back no
  start that the DSP could send.
* Apart from these waits ``dsp_in_ready`` stays 1, and a PDU whose segments are admitted crosses ``dsp_in`` at one
  beat per cycle, 32 cycles for 256 bytes.
* A beat that breaks these rules is dropped and counted in ``TX_BAD`` as listed in the plan's Segmenter section. A
  start whose class bit was 0 in every cycle that showed it is dropped in this way, also when it was sent while
  another start waited, in which case it is dropped when it leaves the skid buffer. Each segment appears at ``tx_``
  with ``LOCAL_ID`` as its source ID, as in force when the scheduler builds the segment's header beat 0 ahead of the
  transmit FIFO.

The block holds up to two beats while it waits. It sees each beat one cycle after the edge that moved it, and decides
to wait in that cycle, so the beat that the DSP sends in the same cycle, under a ``dsp_in_ready`` of 1, still moves.

Registers
---------

``reg_addr`` is a byte address, and ``reg_addr[1:0]`` is ignored. Addresses not listed read 0 and ignore writes.
Bits outside a field read 0 and ignore writes. Class registers of class c lie at 0x0100 + 0x20 x c, and those of a
class at or above ``NUM_CLASSES`` read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 17 7 12 51

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4853_00NN
     - [31:16] 0x4853, [7:0] ``NUM_CLASSES``
   * - 0x0004
     - ``MTU``
     - RW
     - 256
     - [8:0] MTU in bytes. A write is taken only when ``reg_wdata`` is a multiple of 8 from 32 to 256, and ignored
       otherwise.
   * - 0x0008
     - ``LOCAL_ID``
     - RW
     - 0
     - [15:0] source ID of transmitted segments
   * - 0x000C
     - ``TIMEOUT``
     - RW
     - 0
     - [11:0] idle timeout in ticks, any value from 1 to 4095; 0 frees no context
   * - 0x0010
     - ``TICK``
     - RW
     - 74
     - [15:0] core cycles per tick minus one
   * - 0x0014
     - ``STATUS``
     - RO
     - see text
     - [6:0] free cells, [11:8] free slots, [25:16] open contexts, [31] ready
   * - 0x0020
     - ``RX_BAD_SEGMENTS``
     - WC
     - 0
     - segments dropped for format, framing, S = 0 on IDLE, or source or class mismatch
   * - 0x0024
     - ``RX_TIMEOUTS``
     - WC
     - 0
     - OPEN contexts freed by the scanner
   * - 0x0028
     - ``TX_BAD``
     - WC
     - 0
     - PDUs or parts of PDUs dropped at ``dsp_in``
   * - 0x0100 + 0x20 x c
     - ``QUANTUM[c]``
     - RW
     - 256
     - [12:0] bytes added to the deficit per visit
   * - 0x0104 + 0x20 x c
     - ``RATE[c]``
     - RW
     - 0
     - [15:0] bytes added to the bucket every 256 core cycles, 0 for unshaped
   * - 0x0108 + 0x20 x c
     - ``BURST[c]``
     - RW
     - 4096
     - [15:0] bucket size in bytes
   * - 0x010C + 0x20 x c
     - ``RX_PDUS[c]``
     - WC
     - 0
     - PDUs delivered at ``dsp_out``
   * - 0x0110 + 0x20 x c
     - ``RX_LOST[c]``
     - WC
     - 0
     - PDUs lost to errors, lack of cells, timeout or a restart
   * - 0x0114 + 0x20 x c
     - ``TX_SEGMENTS[c]``
     - WC
     - 0
     - segments sent
   * - 0x0118 + 0x20 x c
     - ``TX_PDUS[c]``
     - WC
     - 0
     - end segments sent
   * - 0x011C + 0x20 x c
     - ``TX_ABORTED[c]``
     - WC
     - 0
     - segments abandoned by a transmit reset

WC marks a counter. It reads its 32-bit value, saturates at 0xFFFF_FFFF, and is cleared by a write of any value. A
read leaves it unchanged.
After a core reset and its initialisation, ``STATUS`` reads 96 free cells, 8 free slots, 0 open contexts and ready
1. Because an access waits for the core to be ready, ``STATUS.ready`` always reads 1 through the port.

Register handshake
~~~~~~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack``
with ``reg_rdata`` valid. The host then drops ``reg_req``, and the block drops ``reg_ack``. The host keeps the
address and data stable until ``reg_ack`` rises. A write has taken effect in the core before ``reg_ack`` rises, so
the next access sees it. A read returns the value at the core edge where the request is taken.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - Parser and scanner on one context
     - Parser operations have priority in the context loop, and the scanner issues in free slots. The two take
       effect whole in issue order, with forwarding at distances 1 and 2. If the scanner frees the context first, a
       following continuation segment finds it IDLE and is counted in ``RX_BAD_SEGMENTS``. If the header comes first,
       its fresh last-seen time keeps the scanner from freeing it. The order is free when the header's last beat
       reaches ``rx_`` within one scanner pass of the context's age passing ``TIMEOUT``.
   * - Scanner and the segment the parser has open
     - The scanner skips that context, so a segment in progress is never freed under its payload writes.
   * - Two headers of one stream at distance 1, 2 or 3 in the loop
     - The second sees the first's write-back through forwarding, so the outcome is that of the two segments in link
       order.
   * - Allocation and release of cells in one cycle
     - Both happen. Allocation takes from the prefetch, so it never gets a cell released in the same cycle. The
       free-cell count afterwards is exact. A header's check counts the cells in the prefetch, so a release reaches
       headers only as the prefetch refills from the free list, one cell a cycle.
   * - A release at ``dsp_out`` and a header that needs the freed cells
     - The cells are released once the PDU's last beat is read from the buffer, when at most four of its beats
       remain to be shown at ``dsp_out``. The order is free for a header whose last beat at ``rx_`` comes from seven
       core cycles before that read until 16 core cycles after the last beat is shown. A header whose last beat
       comes earlier finds the cells taken, and one whose last beat comes later finds them free.
   * - Several releases in one cycle (parser, scanner, ``dsp_out``)
     - Each is done once, one splice per cycle, in a free order. ``STATUS`` shows the final count once all are done.
   * - Enqueue and dequeue on one receive class queue
     - Both happen. A PDU enqueued into an empty queue is seen by ``dsp_out`` from the next cycle.
   * - Segmenter and scheduler on the slot lists
     - A slot allocation and a slot free in one cycle both happen, and a freed slot can be allocated from the next
       cycle. An enqueue and a dequeue on one class queue both happen, and a slot enqueued into an empty queue is
       seen by the scheduler from the next cycle. ``STATUS`` free slots is exact after both.
   * - Bucket refill, refund and admission of one class in one cycle
     - All apply. The admission is judged on the bucket before the refill. Its charge and the refund are applied in
       that cycle, and the refill in the next cycle that has no charge or refund of the class. A bucket that this
       takes above ``BURST[c]`` is cut back as given in DSP ports.
   * - Register write and counter increment in one cycle
     - The clear and the increment both apply, and the counter reads 1.
   * - Register read and counter increment in one cycle
     - The read returns the value before the increment, and the increment is kept.
   * - Two events for one counter in one cycle
     - Both are counted, the second one cycle later.
   * - Register write and a unit reading that register
     - The unit sees the old value in that cycle and the new one from the next. The MTU is sampled once per
       segment, so a segment in progress keeps its MTU.
   * - ``TICK`` write
     - A tick is given when the cycle counter is at or above ``TICK``, so a lower value takes effect at once and a
       higher one extends the current period.
   * - ``MTU`` write while segments are in progress
     - Each segment uses the MTU in force at its header (receive) or first byte (transmit). Change the MTU only while
       both directions are idle, since the two ends of a link must agree.

Resets at the ports
-------------------

Every reset is asserted asynchronously and released through a two-stage synchronizer in its domain. Keep each
domain's clock running while its reset is asserted, because the flush of the far side starts at that clock's first
edge after assertion. Outside reset, ``rx_clk``, ``tx_clk`` and ``reg_clk`` may stop and restart at any time, and
their port pauses without loss. A reset of any length gives one flush, which ends only after release. Until then
the FIFO or handshake shows neither data nor space on the reset side, and the far side stops as soon as it sees the
flush. A flush ends only after each side has seen the other side's cleared pointer or toggle through its
synchronizers, so no entry or access from before the reset is seen after it. The figures below are derived in the
plan's Reset windows section. Each allows every synchronizer two cycles more than its two stages and phase, and
edges are counted on the named clock from the change of the reset port.

At power-up, assert all four resets, start the four clocks and keep all four resets asserted together for at
least 80 ns of running clocks before you release any of them. The flush handshakes start from random states and
are cleared only while both sides of each crossing are in reset, and 80 ns is five cycles of ``rx_clk`` and
``tx_clk``. The resets can then be released in any order, and the block is ready once ``STATUS.ready`` is 1. The
plan's Reset windows section bounds the first transfer after resets that overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what the ports show
   * - ``rst_core_n``
     - ``dsp_in_ready``, ``dsp_in_class_ready`` and ``dsp_out_valid`` are 0 from assertion. ``STATUS.ready``
       rises at the 515th ``core_clk`` edge after ``rst_core_n`` rises (the 516th if its synchronizer resolves
       late), and ``dsp_in_ready`` and ``dsp_in_class_ready`` (every bit below ``NUM_CLASSES``) rise together one
       edge later. ``rx_ready`` can still be 1 at up to 4 ``rx_clk`` edges after assertion, and beats taken there
       are dropped with the receive FIFO's contents. The first beat after the reset is taken 2 to 5 ``rx_clk``
       cycles after ``STATUS.ready`` rises, and the parser drops beats up to the next ``rx_sop`` without counting
       them. A PDU being sent at ``dsp_out`` is cut without ``dsp_out_eop`` and must be dropped by the DSP. At
       ``dsp_in`` the first beat taken after the reset is dropped without a count when it lacks ``dsp_in_sop``.
       Later beats of a PDU cut by the reset are dropped and counted once in ``TX_BAD`` at their eop, so start
       again with ``dsp_in_sop``. The transmit port goes on taking beats that have crossed for up to 5 ``tx_clk``
       edges after assertion, so it can finish a segment or start one. Beats left in the transmit FIFO are
       dropped. If the last beat loaded into ``tx_`` lacks ``tx_eop``, a shown beat stays until the link takes it,
       and the port then shows one closing beat carrying ``tx_eop`` = 1, ``tx_err`` = 1, ``tx_sop`` = 0,
       ``tx_data`` = 0 and ``tx_mod`` = 0. A shown header beat 0 is therefore followed by the closing beat alone,
       and a shown eop beat by nothing. ``tx_valid`` then stays 0 until a new segment starts with ``tx_sop``.
       Configuration and counters return to their reset values. See Register access during resets for ``reg_``.
   * - ``rst_rx_n``
     - ``rx_ready`` is 0 from assertion. With the core ready, the first beat after the reset is taken no later
       than the 21st ``rx_clk`` edge after ``rst_rx_n`` falls and the 15th after it rises, whichever comes later.
       The core goes on reading beats that have crossed for up to 6 ``core_clk`` edges after assertion, and
       beats left in the receive FIFO are then dropped. A segment whose last beat moved at ``rx_`` less than
       100 ns before assertion may therefore complete, and deliver its PDU, or be abandoned, and either outcome
       is allowed. An earlier segment completes normally. An abandoned segment's cells are returned and its
       context restored as the plan's Resets section describes, with no count. After release the parser drops
       beats up to the next ``rx_sop`` without counting them. Nothing else changes.
   * - ``rst_tx_n``
     - ``tx_valid`` is 0 from assertion. A segment on the wire is cut without ``tx_eop``. The scheduler goes on
       writing into the transmit FIFO for up to 6 ``core_clk`` edges after assertion, and every beat in the FIFO
       is dropped. Each segment that the scheduler has started to read from its slot and whose last beat has not
       entered the FIFO is abandoned and counted in ``TX_ABORTED`` of its class, at most two per reset. A segment
       whose last beat had entered the FIFO was counted in ``TX_SEGMENTS`` instead, so up to six counted segments
       never leave whole: the one cut on the wire and five of three beats. The transmit side reads again no later
       than the 21st ``tx_clk`` edge after ``rst_tx_n`` falls and the 14th after it rises, whichever comes later.
       ``tx_valid`` first rises on a header beat 0 with ``tx_sop`` = 1, and queued segments are sent as before.
   * - ``rst_reg_n``
     - ``reg_ack`` is 0 from assertion. The port takes its first access no later than the 21st ``reg_clk``
       edge after ``rst_reg_n`` falls and the 11th after it rises, whichever comes later. Configuration and
       counters keep their values, and every other port goes on as before.

A beat offered in the first cycle after a release is held by valid/ready until the port is ready, and is then taken
and handled like any other beat. The exceptions are the first beat at ``dsp_in`` after a core reset and beats
without ``rx_sop`` that the parser drops while it resynchronizes, as given above.

Register access during resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port takes ``reg_req`` afresh once the flush after ``rst_reg_n`` ends. Drop ``reg_req`` while ``rst_reg_n`` is
asserted, unless you want the access made again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Access made while the core is in reset or initialising
     - It waits and completes once ``STATUS.ready`` is 1, against the registers' reset values.
   * - Access in flight, ``reg_ack`` not yet 1, when ``rst_core_n`` asserts
     - If the core has not yet carried it out, or carried it out less than one core cycle before the assertion, it
       waits and is carried out once the core is ready, so a write takes effect after the reset and a read returns
       the value after it. If the core carried it out earlier, ``reg_ack`` comes as usual, possibly while the core
       is still in reset, and the reset then returns the register to its reset value. ``reg_ack`` rises two core
       cycles and 2 to 5 ``reg_clk`` cycles after the core carries out an access, so the second outcome is possible
       only when ``rst_core_n`` asserts less than one core cycle and five ``reg_clk`` cycles before ``reg_ack``
       rises, and there either outcome is allowed. Write again after a core reset to be sure of a value.
   * - Access with ``reg_ack`` already 1 when ``rst_core_n`` asserts
     - It is complete, and the handshake finishes normally. The reset then returns its register to the reset value.
   * - Access in flight, ``reg_ack`` not yet 1, when ``rst_reg_n`` asserts
     - A write takes effect whole or not at all. No ``reg_ack`` comes for it. If ``reg_req`` is still 1 when the
       flush ends, the port takes it as a new access, so write again to be sure of the value.
   * - Access with ``reg_ack`` already 1 when ``rst_reg_n`` asserts
     - It is complete, and ``reg_ack`` falls at assertion. If ``reg_req`` is still 1 when the flush ends, the port
       takes it as a new access and carries it out a second time, so a counter cleared by it is cleared again.
   * - Access in the first ``reg_clk`` cycle after ``rst_reg_n`` rises
     - It waits until the flush ends (see Resets at the ports), is then taken and completes normally.
   * - Access during ``rst_rx_n`` or ``rst_tx_n``
     - It completes normally. Counters and ``STATUS`` reflect the receive or transmit reset as it happens.
