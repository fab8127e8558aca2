Herat-SAR design plan
=====================

Herat-SAR carries RapidIO Type 9 data streaming between a x4 Serial RapidIO link layer on the west edge and the
demodulator DSP on the east edge. Segments received from the link are reassembled into PDUs of up to 4 KB in a
shared cell buffer and handed to the DSP by class of service. PDUs from the DSP are cut into segments, staged, and
sent to the link by a traffic manager with deficit round robin and a token bucket on each class. A register port on
the south edge configures the block and reads its counters.

The block is one flat level, ``herat_sar``, in sky130hd at 75 MHz, with about 37,000 cells and ten SRAM macros. This
plan is the functional specification of the block together with its floorplan and clocking. The ports, the
registers and the outcome of every collision that can be seen at them are given in *Herat-SAR ports and
registers*.

Names
-----

The RTL, the constraints, the flow and the sign-off configuration use these names.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``herat_sar``
   * - modes
     - ``func``, ``shift``
   * - clocks, as ports and as SDC clocks
     - ``core_clk``, ``rx_clk``, ``tx_clk``, ``reg_clk``, ``scan_clk``
   * - resets, active low
     - ``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``, ``rst_reg_n``
   * - port prefixes
     - ``rx_``, ``tx_``, ``dsp_in_``, ``dsp_out_``, ``reg_``, ``scan_``
   * - testbench figures
     - ``FIGURE segment_cycles N``, ``FIGURE pdu_latency_cycles N``
   * - sizing parameter
     - ``NUM_CLASSES``, 4 from the first synthesis (planned 8, accepted range 4 to 12)

The block has no hardened partition. A flat run of 37,000 cells and ten macros times every path at once, so there
are no level budgets and no separate flat-timing step, and the whole static IR-drop limit of the specification
belongs to this level.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rx_port``, ``rx_fifo``
     - ``rx_clk`` to core
     - registers link beats and carries them into the core
   * - ``rx_parser``
     - core, ``cg_rx``
     - frames segments, decodes the two-beat header, checks the format and issues one context operation per
       segment, checks the length and ``rx_err`` at the last beat
   * - ``ctx_engine``
     - core, ``cg_rx``
     - the two-cycle context loop with forwarding, the sweep after reset, scanner operations in free slots
   * - ``buf_mgr``
     - core, ``cg_buf``
     - free list, cell link table, three-cell prefetch, cell writes, PDU descriptors, receive class queues, chain
       release
   * - ``scanner``
     - core, ungated control
     - walks the contexts after a time-base tick and frees those idle past the timeout
   * - ``dsp_out``
     - core, ``cg_out``
     - serves the receive class queues in round robin, one PDU at a time, through the bank mux
   * - ``segmenter``
     - core, ``cg_seg``
     - cuts DSP PDUs into segments of the programmed MTU and writes them to staging slots
   * - ``tx_sched``
     - core, ``cg_sched``
     - token buckets, slot free list and class queues, deficit round robin, header build, slot reads
   * - ``tx_fifo``, ``tx_port``
     - core to ``tx_clk``
     - carries beats to the link
   * - ``reg_port``, ``reg_file``
     - ``reg_clk`` to core
     - register handshake, configuration, counters and status

Each direction moves one 64-bit beat per core cycle. The link delivers at most one beat per ``rx_clk`` cycle, which
is 0.83 beat per core cycle, so the core keeps up with a link that never pauses.

Segment format
--------------

A segment on the link is a two-beat header followed by its payload beats. ``rx_sop`` (``tx_sop``) marks header
beat 0 and ``rx_eop`` (``tx_eop``) the last beat. Bytes are little-endian within a beat, so byte 0 of a beat is
``data[7:0]``. On the beat with eop, ``mod`` gives the number of valid bytes, with 0 meaning 8. On other beats it
is 0 and ignored.

.. list-table:: Header beat 0
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - cos, the class of service. The class is cos, and it is valid only below ``NUM_CLASSES``.
   * - [55]
     - S, first segment of a PDU
   * - [54]
     - E, last segment of a PDU
   * - [53:48]
     - reserved, sent as 0 and ignored on receive
   * - [47:32]
     - stream ID, valid only below 512
   * - [31:16]
     - source ID
   * - [15:0]
     - reserved, sent as 0 and ignored on receive

.. list-table:: Header beat 1
   :header-rows: 1

   * - bits
     - field
   * - [63:48]
     - PDU length in bytes, in an end segment (E = 1). It is sent as 0 in other segments and ignored.
   * - [47:0]
     - reserved, sent as 0 and ignored on receive

Every segment but the end one carries exactly MTU bytes, so MTU/8 payload beats with ``mod`` 0 on the last. The
end segment carries the PDU length minus the bytes already sent, from 1 to MTU bytes. A segment whose eop falls on
header beat 1 has no payload. A 256-byte segment is 34 beats. The MTU is a multiple of 8 from 32 to 256 and is
sampled once per segment, at the header on receive and at the first payload byte on transmit.

Receive
-------

Framing
~~~~~~~

The parser is between segments, inside a segment, or resynchronizing. Between segments, a beat with ``rx_sop``
opens a segment. A beat without ``rx_sop`` is dropped and counted once in ``RX_BAD_SEGMENTS``, and the parser then
resynchronizes: it drops every beat up to the next ``rx_sop`` without counting. After a reset of the core or of the
receive side the parser starts out resynchronizing, so the tail of a segment cut by the reset is dropped silently.

Inside a segment, a beat with ``rx_sop`` closes the open segment as a short one, so it fails its last-beat check
whatever its length, and opens a new one. A segment that ends before its header beat 1, or whose header beat 0
carries eop, is shorter than two beats.

Header checks
~~~~~~~~~~~~~

The parser checks each header at header beat 1 in the order below. The first check that fails decides.

1. Format. A segment shorter than two beats, a cos of ``NUM_CLASSES`` or above, or a stream ID of 512 or above is
   dropped whole and counted in ``RX_BAD_SEGMENTS``. Its context is not read.
2. Context. The context index is stream ID[8:0]. The parser issues one context operation, which reads the record,
   decides the outcome in the table below, and writes the record back.

In the table, BC is the byte count of the context before the segment and P is the payload the segment must carry:
MTU for a segment with E = 0, and the PDU length minus BC for a segment with E = 1.

.. list-table:: Context outcomes at the header
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - S = 1 on an OPEN context
     - The old PDU is released (its chain returned to the free list) and counted in ``RX_LOST`` of its own class.
       The new PDU then starts as on an IDLE context.
   * - S = 1 on an IDLE or DISCARD context
     - A new PDU starts with BC = 0 and the source ID and class of the header. The checks below apply.
   * - S = 0 on an IDLE context
     - The segment is dropped and counted in ``RX_BAD_SEGMENTS``. The context is not written.
   * - S = 0 on a DISCARD context
     - The segment is dropped without a count. The last-seen time is set to now. With E = 1 the context returns to
       IDLE.
   * - S = 0 on an OPEN context whose source ID or class differs from the header
     - The segment is dropped and counted in ``RX_BAD_SEGMENTS``. The context is not written.
   * - E = 1 with a PDU length of 0, or P below 1 or above MTU
     - The segment fails at the header.
   * - BC + P above 4096
     - The segment fails at the header.
   * - fewer free cells than the segment needs
     - The segment fails at the header.
   * - none of the above
     - The segment is accepted.

A segment that fails at the header releases the PDU's chain at once and counts 1 in ``RX_LOST`` of the class. The
context goes to DISCARD with the last-seen time set to now when E = 0, and to IDLE when E = 1. No cell is taken for
a failed segment. Its payload beats are dropped.

An accepted segment needs ceil((BC + P)/128) - ceil(BC/128) new cells, which is 0 to 2 at an MTU of 256 or less.
They come from the prefetch and are linked behind the old tail (the first becomes the head of a new PDU). The
context is written with BC + P, the new tail and the last-seen time set to now, in state OPEN for E = 0 and IDLE for
E = 1. The head cell and length of an end segment are carried to its last beat. The check for free cells counts
the cells in the prefetch (see Cells and buffer), so a chain released by the same operation (a start segment on an
OPEN context) is not counted for it.

Payload and last beat
~~~~~~~~~~~~~~~~~~~~~

The payload of an accepted segment is written to its cells from byte offset BC. Writes stop after P bytes and any
further beats are dropped, so a long segment never writes into a cell it does not own. BC is always a multiple of
8, because every segment before the end one carries MTU bytes.

At the last beat the parser compares the real payload length with P and checks ``rx_err``. The real length is the
number of payload bytes up to and including the eop beat, counting its ``mod``.

.. list-table:: Outcomes at the last beat of an accepted segment
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - E = 0, length matches, ``rx_err`` = 0
     - Nothing more happens. The context was already updated at the header.
   * - E = 0, length differs or ``rx_err`` = 1
     - A second context operation releases the chain, counts 1 in ``RX_LOST`` and sets the context to DISCARD with
       the last-seen time set to now. If the scanner has freed the context after the last beat, the second
       operation finds it IDLE and does nothing, so the order of the two is free.
   * - E = 1, length differs or ``rx_err`` = 1
     - The chain is released and 1 is counted in ``RX_LOST``. The context is already IDLE.
   * - E = 1, length matches, ``rx_err`` = 0
     - The PDU (head cell, length, stream ID, class) is queued to its receive class queue.

A context in DISCARD owns no cells. Every chain is released exactly once, at the moment its PDU fails, and a later
end segment or timeout of a discarding context releases nothing.

Context record
~~~~~~~~~~~~~~

The context memory holds 512 records of 64 bits in two 512x32 macros, ``ctx_lo`` with bits [31:0] and ``ctx_hi``
with bits [63:32].

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:62]
     - state: 0 IDLE, 1 OPEN, 2 DISCARD (3 is never written)
   * - [61:46]
     - source ID
   * - [45:42]
     - class
   * - [41]
     - bit 12 of the last-seen time
   * - [40:26]
     - byte count, the bytes of the PDU received so far
   * - [25:19]
     - head cell
   * - [18:12]
     - tail cell
   * - [11:0]
     - bits 11 to 0 of the last-seen time, the time-base value when the record was last written (a pass may move
       it, see *Time base and timeout*)

The open-context count is the number of records in OPEN or DISCARD. It is kept in an ungated counter, changed by each
write that moves a record into or out of those states.

Context loop
~~~~~~~~~~~~

Operations can issue in every cycle. An operation puts its context index on the read address of port 1 at its
first edge n. The read data arrives after the falling edge and is registered at edge n+1. In the second cycle the
loop compares state, source and class, adds P to the 16-bit byte count, selects head, tail and time, and writes the
record through port 0 at edge n+2. So a minimum segment of the same stream, whose headers are two beats apart, never
stalls.

Two later operations can see a stale record. The one that reads at edge n+1 reads before the write, and the one that
reads at edge n+2 reads in the same edge as the write, where the macro's result is undefined. The write-back record
and its index are therefore held for one more cycle, and an operation that reads the same context at distance 1 or 2
takes the newest matching record in place of the macro's data. At distance 3 the macro already holds the record.

Parser operations have priority. The scanner issues in cycles where the parser has none, and a rewrite after a
receive reset (see Resets) takes the next slot. The second operation of a segment that fails its last-beat check
issues in the cycle after the last beat. A segment that ends on header beat 1 would need both operations in one
cycle, so its second operation issues in the cycle after its header operation and takes the record by forwarding.
Operations on one context take effect in issue order, each whole.

Cells and buffer
~~~~~~~~~~~~~~~~

The reassembly buffer holds 96 cells of 128 bytes, 16 beats each. Cell c lies in bank c/32, at bank address
(c mod 32) x 16 + beat. Each bank is 512 x 64 bits in two 512x32 macros (``rbuf_b0_lo`` ... ``rbuf_b2_hi``).

A 96 x 7 link table chains the cells of each PDU and of the free list, so a chain is released with one splice and
its cell count. A prefetch holds up to three cells taken from the head of the free list, so an accepted header never
waits. The header's check compares the cells needed with the cells in the prefetch. The prefetch refills from the
free list at one cell a cycle, and headers are at least two cycles apart, so it holds enough whenever the free list
has cells, and a header can find fewer cells than ``STATUS`` shows only in the few cycles after the free list ran
empty. The free-cell count in ``STATUS`` covers the free list and the prefetch, and it reads 96 whenever no PDU
holds a cell. A
96-entry descriptor table indexed by head cell holds each queued PDU's length, stream ID, class and next-PDU link.
Each receive class has a queue, a list of descriptors in the order their end segments completed. After a reset of
the core the free list holds all 96 cells.

A PDU holds ceil(length/128) cells, 32 for a 4 KB PDU, so the buffer holds three whole 4 KB PDUs. The parser never
waits for cells. When streams have taken every cell with incomplete PDUs, the next header that needs a cell fails,
and its release lets the others go on.

DSP output
~~~~~~~~~~

``dsp_out`` serves the receive class queues that hold a PDU in round robin. After serving class c it looks from
class c+1 upwards, wrapping at ``NUM_CLASSES``. It sends one whole PDU at a time in ceil(length/8) beats, in exactly
that many consecutive cycles while ``dsp_out_ready`` is held at 1. The PDU's cells are released after its last beat
is read from the buffer, and ``RX_PDUS`` of its class counts 1 when the last beat is shown at the port.

``dsp_out_ready`` is registered at the port and the outputs come from the output register, so the port has a ready
latency of two cycles (see *Herat-SAR ports and registers*, DSP ports). The output register loads a beat only in a
cycle where the registered ready is 1, and the DSP takes every beat shown. Up to four beats are read ahead of the
port, so a skid buffer of four entries behind the output register holds them while the DSP stops.

Time base and timeout
~~~~~~~~~~~~~~~~~~~~~

The time base is a 13-bit counter, wrapping at 8192, that counts ticks. A cycle counter gives a tick in every cycle
where it is at or above ``TICK`` and then restarts at 0, so ticks come every ``TICK`` + 1 core cycles (1 us at the
reset value 74). The age of a context is (now - last seen) mod 8192.

At a tick, when no pass is running and the open-context count is not zero, the scanner starts a pass if ``TIMEOUT``
is not zero, and with ``TIMEOUT`` at 0 at every tick where the time base's low ten bits are zero (one tick in
1,024). It walks contexts 0 to 511 in free loop slots. A pass on an idle receive side takes 512 cycles, and ticks
during a pass start nothing. A pass finds:

* an OPEN context with an age above ``TIMEOUT`` (``TIMEOUT`` not 0): its chain is released, it goes to IDLE, and
  ``RX_LOST`` of its class and ``RX_TIMEOUTS`` count 1 each,
* a DISCARD context with an age above ``TIMEOUT`` (``TIMEOUT`` not 0): it goes to IDLE with no count,
* the context of a segment whose header the parser has taken and whose last beat has not yet come, or whose restore
  after a receive reset is one stage behind the pass in the loop: it is skipped, because that segment's payload is
  still being written to its cells or its record is about to be written back, and it is checked again by the next
  pass,
* any other OPEN or DISCARD context with an age of 4096 or more: its last-seen time is set to now - 4096, so that
  its age, which is then above any ``TIMEOUT``, cannot wrap to a small value.

Every ``TIMEOUT`` from 1 to 4095 frees an idle context. A context is freed at the earliest at the tick where its age
first exceeds ``TIMEOUT``, and at the latest when the pass after the next one reaches it, which is within 1,040 +
``TICK`` core cycles of that tick while the receive side is idle. A context whose age is already above ``TIMEOUT``
when ``TIMEOUT`` is written is freed within 1,040 + ``TICK`` core cycles of the write, however long it was left open
with ``TIMEOUT`` at 0.

Transmit
--------

Segmenter
~~~~~~~~~

The DSP sends PDUs on ``dsp_in``, each tagged with a stream ID and a class. A PDU has 1 to 4096 bytes. The segmenter
keeps a state for each class (PDU open, dropping, stream ID, bytes so far), so the DSP can switch class at every
segment boundary. A segment boundary comes after every MTU bytes of a class's PDU and at its eop. Within a segment
all beats belong to one class.

A beat with ``dsp_in_sop`` starts a new PDU on its class and takes the stream ID. Other beats continue the open PDU
of their class, and their stream ID is ignored. Each segment takes a staging slot at its first beat, and its
payload is written to the slot. At the boundary the slot descriptor (stream ID, class, S, E, payload length, PDU
length) is queued to the class.

The DSP starts a segment of class c only while ``dsp_in_class_ready[c]`` is 1. The bit is 1 when a slot is free,
class c holds fewer than two slots, and the class is unshaped or its bucket holds at least MTU bytes. Within a
segment ``dsp_in_ready`` alone applies. A shaped class that has run out of tokens therefore stops only its own PDUs,
and the DSP goes on with other classes.

Every ``dsp_in_`` input is registered at the port, and the segmenter decides on a beat in the cycle after the edge
that moved it. The class bits therefore count every start taken two or more edges earlier, and a start sent in the
cycle right after another one may find that the earlier start used its room. Such a start is still taken, because
the DSP sent it under a 1 and a wait for tokens would hold every other class behind it. It may take a third slot of
its class and take the bucket below zero (see Token buckets), and the class bit stays 0 until the class has room
again. Each start's bit counts every start but the one just before it, so a class never holds more than three slots
or owes more than one MTU. Only when the earlier start took the last free slot does the new start wait, at the head
of a two-entry skid buffer with ``dsp_in_ready`` held at 0, until the scheduler frees a slot. Every class bit is 0
while no slot is free, so the wait holds back nothing that the DSP could send. The class bits count the waiting
start, and every beat held behind it as a start of its own class, so the room that a waiting start needs is never
shown to the DSP a second time. Valid/ready makes the DSP hold a shown beat through a stall, in which its class bit
may fall, so a start counts as sent under a 1 if its bit was 1 in any cycle that showed it. The port captures the bit
with each beat, and a start whose bit was 0 in every such cycle is dropped, also when it was sent while another start
waited. ``dsp_in_ready`` comes from a register, so it falls one cycle after the segmenter decides to wait, and the
skid buffer takes the beat in the port registers and the one sent in that cycle.
The segmenter writes the staging slot and queues the slot descriptor in the cycle that it decides on a beat, so a
segment reaches the scheduler as early as it did with unregistered ports. A short segment's token refund goes to the
scheduler with its descriptor, in the same cycle.

The segmenter drops beats that it cannot stage, and ``TX_BAD`` counts each dropped PDU once:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - class of ``NUM_CLASSES`` or above
     - The beat is dropped. ``TX_BAD`` counts 1 at the beat with ``dsp_in_eop``.
   * - a beat without ``dsp_in_sop`` on a class with no open PDU
     - The beat is dropped. ``TX_BAD`` counts 1 at the beat with ``dsp_in_eop``.
   * - ``dsp_in_sop`` on a class whose PDU is still open
     - The open PDU is abandoned. Its partly filled segment is dropped and its slot freed, ``TX_BAD`` counts 1, and
       the new PDU starts. Segments of the old PDU already queued are still sent.
   * - a beat that takes a PDU past 4096 bytes
     - The partly filled segment is dropped and its slot freed, ``TX_BAD`` counts 1, and the rest of the PDU up to
       ``dsp_in_eop`` is dropped. On an MTU boundary the beat starts no segment, so it takes no slot and no tokens.
   * - a segment start whose ``dsp_in_class_ready`` bit was 0 in every cycle that showed it
     - The PDU is dropped from that beat up to ``dsp_in_eop``, and ``TX_BAD`` counts 1.
   * - the first beat taken after a core reset, without ``dsp_in_sop``, of any class
     - The beat is dropped without a count, because it is taken to be a beat that the DSP held over the reset.
       Later beats of the same PDU are dropped as a beat without ``dsp_in_sop`` above, and ``TX_BAD`` counts 1
       at their eop.

The far end of the link sees an abandoned PDU as one without an end segment, and loses it to its timeout or the
next start segment of the stream.

Staging slots
~~~~~~~~~~~~~

The staging memory holds eight slots of 256 bytes (32 beats) in two 256x32 macros (``stg_lo``, ``stg_hi``), at
address slot x 32 + beat. Every class shares them through a slot free list. A class is shown room for at most two,
and holds a third only for a start that came right after another start of its class (see Segmenter). A slot is held
from the first beat of its segment to the last beat that the scheduler reads from it. Each class has a queue of up
to three slot descriptors in staging order.

Token buckets
~~~~~~~~~~~~~

Each class has a signed 17-bit bucket. Every 256 core cycles ``RATE[c]`` bytes are added to it, and a bucket above
``BURST[c]`` is cut back to it in the next cycle (one cycle later if a start of the class is charged in that cycle).
A class with ``RATE[c]`` = 0 is unshaped, and its bucket is held at ``BURST[c]``. After a reset of the core every
bucket is full. Tokens are reserved at admission, so a staged segment never waits for them: MTU bytes are taken when
a segment starts, and MTU minus the real payload is given back at an end segment's eop, with the same cut above
``BURST[c]``. A start that waits for a slot is charged when it is taken after the wait. The refund is given if the
class is shaped at the eop, whatever it was at the first byte. Both use the MTU in force at the segment's first
byte, and a one-beat end segment is charged and refunded in the same cycle. The partly filled segment of an
abandoned PDU keeps its charge. A start that came right after another start of its class is charged even when its
bucket holds less than MTU bytes (see Segmenter), so a bucket can fall to about one MTU below zero. The class then
shows no room until refills bring the bucket back to MTU bytes. A shaped class whose ``BURST`` is below the MTU
never starts a segment.

The scheduler's clock gate stays on until every bucket equals its ``BURST``, so buckets refill while the transmit
side is otherwise idle, and a write of ``BURST`` below a bucket's content cuts the bucket back in the next cycle.
The class bits are computed and registered on the ungated clock from the buckets, the slot counts and the
configuration, so a write of ``MTU``, ``RATE`` or ``BURST`` reaches ``dsp_in_class_ready`` within two cycles
whether the scheduler's gate is open or not.

Deficit round robin
~~~~~~~~~~~~~~~~~~~

The scheduler visits the classes with a queued segment in round robin. On a visit it adds ``QUANTUM[c]`` to the
class's deficit and sends the head segment while the deficit is at least its payload length, taking that length off
the deficit each time. When the class's queue empties its deficit returns to 0. The next visit goes to the next
class upwards with a queued segment.

Each segment goes out as:

* header beat 0: cos = class, S, E, 0, stream ID, ``LOCAL_ID``, 0 (bit positions as in Segment format),
* header beat 1: the PDU length in an end segment, else 0, in [63:48] and 0 below,
* the payload beats, with ``tx_mod`` on the last.

The slot is freed after its last beat is read. ``TX_SEGMENTS`` of the class counts 1 when the last beat of a segment
is written into the transmit FIFO, and ``TX_PDUS`` counts 1 more for an end segment.

Transmit FIFO
~~~~~~~~~~~~~

The transmit FIFO carries beats from the scheduler into ``tx_clk`` in 16 entries, with Gray pointers through
two-stage synchronizers. Its read side holds back a segment's header beat 0 until five beats of the segment, or its
last beat, are visible there. From then on the port reads one beat per ``tx_clk`` cycle, and the segment leaves in
consecutive cycles while ``tx_ready`` is 1. A segment of four beats or fewer (an end segment with at most 16 bytes
of payload) starts once it is whole in the FIFO.

Both figures follow from the pointer latency. The scheduler writes one beat per core cycle (13.33 ns) and the port
reads one per 16 ns. A written beat can first be read two to three ``tx_clk`` cycles after it is written, which is
the two synchronizer stages and the phase. The plan allows each synchronized change up to two cycles more, which
covers a first stage that resolves late and the testbench's jitter runs. A beat therefore becomes readable between
32 and 80 ns after it is written, a spread of under 48 ns.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - write to first possible read, fastest
     - 32 ns
   * - write to first possible read, slowest
     - 80 ns
   * - spread that the start count must cover
     - under 48 ns
   * - what five beats cover, 5 x 16 - 13.33
     - 66.7 ns
   * - margin of the start rule
     - 18.7 ns
   * - entry round trip, read to refilled entry readable again
     - under 147 ns
   * - what 16 entries cover at the link's rate, 16 x 16
     - 256 ns

Number the beats from 0 and say that the port reads beat 0 at edge t. Beat 4 was readable by t, so it was written
no later than t - 32 ns. Beat k, for k of 5 or more, is written at most (k - 4) x 13.33 ns after beat 4 and is
readable at most 80 ns after that, while the port reads it at t + 16k ns. The slack is 16k - 48 - (k - 4) x 13.33
ns, which is smallest at k = 5 (18.7 ns) and grows by 2.67 ns with every further beat. A start count of four would
leave 2.7 ns, and a count of one would leave none.

The round trip sets the depth. A read frees its entry for the scheduler after the read pointer crosses into the
core, at most 67 ns later with the same allowance and the next write edge, and the refilled entry is readable at
most 80 ns after its write. Sixteen entries last 256 ns at the link's rate, so the scheduler never runs out of space
ahead of a reading port. Eight entries last only 128 ns, and with slow synchronizers a segment then pauses in its
middle. The testbench's resets run with synchronizer jitter checks both figures.

Registers
---------

The register port is a four-phase handshake on ``reg_clk`` that crosses to the core by a request toggle and an
acknowledge toggle, with address and data held stable. Configuration, counters and status live in the core domain.
A write has taken effect before ``reg_ack`` rises. A unit samples configuration whenever it needs it, and the MTU
once per segment.

Counters are 32 bits and saturate at 0xFFFF_FFFF. A write of any value clears a counter. An increment in the same
core cycle as the clearing write is kept, so the counter then reads 1. Every counter takes at most one increment per
cycle, and a unit with two events for one counter in one cycle counts the second in the next cycle.

Clocks, modes and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic
   * - ``core_clk``
     - 13.333 ns (75 MHz)
     - chip clock generator
     - parser, context engine, buffer manager, scanner, DSP ports, segmenter, scheduler, registers
   * - ``rx_clk``
     - 16.0 ns
     - link layer receive side, asynchronous
     - receive port register, receive FIFO write side
   * - ``tx_clk``
     - 16.0 ns
     - link layer transmit side, asynchronous
     - transmit FIFO read side, transmit port register
   * - ``reg_clk``
     - 40.0 ns
     - housekeeping controller, asynchronous
     - register port and its side of the handshake
   * - ``scan_clk``
     - 40.0 ns
     - tester
     - every flip-flop, in ``shift`` mode only

Setup uncertainty is 3% of each period (0.40, 0.48, 0.48, 1.2 and 1.2 ns) and hold uncertainty is 0.05 ns. Each
functional clock passes a ``clock_mux`` at its domain root, which selects ``scan_clk`` when ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``rx_clk``, ``tx_clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` through every domain's mux

.. list-table::
   :header-rows: 1

   * - crossing
     - structure
     - scheme
   * - ``rx_clk`` to core
     - receive FIFO, 8 entries of 70 bits
     - Gray pointers through two-stage synchronizers, data qualified by them
   * - core to ``tx_clk``
     - transmit FIFO, 16 entries of 69 bits
     - as above
   * - ``reg_clk`` to core and back
     - request toggle and acknowledge toggle
     - two-stage synchronizers, address and data held stable and qualified
   * - reset ports
     - ``reset_sync`` in each domain
     - asynchronous assert, release after two edges of the domain clock
   * - flushes
     - flush request and acknowledge
     - two-stage synchronizers each way

Resets
------

Each domain has its own reset port. A domain's logic is reset asynchronously and released through a two-stage
``reset_sync`` in that domain, after the second edge of the domain clock that follows the rise. Its output is held
inactive while ``scan_mode`` is 1. Registers that only hold address or data have no reset, and neither has any
``sync_bit``, so every synchronizer goes on following the far domain while its own domain is in reset.

Where a reset must also clear logic in another domain (the far side of a FIFO or of the register handshake), it
does so by a flush. A flush is a four-phase handshake between a flush request from the reset side and a flush
acknowledge from the far side, each through a ``sync_bit``. Each side of a FIFO has its own request and acknowledge,
so either side can start a flush, and both can at once. Requests, acknowledges, FIFO pointers and register toggles
have no reset, so a reset never withdraws a raised request or ends a flush that the far side still holds. Only an
overlap of the resets of both sides clears the acknowledges (see Power-up).

A FIFO side is in flush while its own reset is pending, while its own request or acknowledge is 1, and while it sees
the far side's request or acknowledge at 1. In flush it moves no data and shows neither data nor space. It stops in
the cycle in which it first sees the far request, so it never moves data at or after the edge at which its
acknowledge rises. A flush returns both pointers to zero in five steps.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - reset side
     - far side
   * - 1
     - Stops at assertion and sets its pending flag. Raises the request at its first clock edge after assertion,
       or later once the far acknowledge of an earlier flush reads 0.
     -
   * - 2
     -
     - Sees the request, stops, clears its pointer to zero at every edge while it sees the request, and raises the
       acknowledge.
   * - 3
     - Sees the acknowledge and clears its pointer to zero. Drops the request once its reset is released and its
       pending flag cleared, its pointer is zero and the far pointer reads zero.
     -
   * - 4
     -
     - Sees the request at 0. Drops the acknowledge once its pointer is zero and the far pointer reads zero, and
       leaves its flush.
   * - 5
     - Sees the acknowledge at 0 and leaves its flush.
     -

The pending flag is held set for as long as the reset is asserted and is cleared at the first edge after release
at which the request is 1, so a reset of any length gives exactly one flush, and the far side stays stopped from
step 2 until after release. The reset side's clock must run during the reset, because the request rises only at
its edge. Until the far side sees the request it goes on reading or writing as before, for the number of its own
edges given under Reset windows. A segment that it completes in that time is handled normally, and the flush drops
the rest.

A side clears its pointer only while the other side is in flush, because it sees that side's request, or sees that
side acknowledge its own request. Neither pointer moves again before step 4. The far side leaves its flush first
and may move data at once. A far write side then writes from entry 0 while the read side, still in flush, keeps its
pointer at zero and reads those beats after step 5. A far read side finds nothing to read until the write side
leaves. No beat written after the flush is lost, and no entry from before it is shown.

A reset side raises its request only once the acknowledge of any earlier flush reads 0, so an old acknowledge is
never taken for a new request. A second reset of the reset side merges into its flush while its request is still 1,
and otherwise starts a new flush once it has seen step 5. A side that is reset while it acknowledges the far side's
flush goes on acknowledging and raises its own request as well, so the two flushes merge. Each side checks the
pointers only where it drops its own request or acknowledge, and leaves its flush once its pending flag, its own
request and acknowledge and both far signals read 0.

The zero checks rest on two facts. A cleared pointer only loses bits, so once every bit of it reads zero through
its synchronizers the value is final until its side moves data again. Only the far side clears its pointer in the
cycle after it last moved it, because it stops when it first sees the request. At the reset side that pointer can
then read zero for up to the synchronizers' allowance of two more cycles before its last value arrives. The reset
side takes that zero at step 3 but moves data only after step 5, two crossings later, which is longer than the
allowance. The reset side's own pointer stopped at the reset, a full round trip before its clear, so the far side's
check at step 4 never sees a stale zero.

The register handshake runs the same steps, started only by a reset of the register port, with the request toggle
in place of the write pointer and the core side's acknowledge toggle in place of the read pointer. The core side
copies the request toggle into its acknowledge toggle at every edge while it acknowledges, so an access whose toggle
crossed but was not carried out is dropped whole, and the toggle falls to 0 after the port clears its own. The port
drops its request once its toggle is 0 and the acknowledge toggle reads 0, and the core side drops its acknowledge
once the request reads 0 and both toggles read 0. The port can take a stale 0 of the acknowledge toggle at step 3,
because the core may still be copying a 1, but the core's last toggle change always comes at least one core cycle
before its acknowledge falls. The port compares the toggles of its first access only at the third ``reg_clk`` edge
after it sees that fall, and by then a toggle change delayed by the whole allowance has arrived. The first access
after the flush therefore toggles from 0 against an acknowledge toggle of 0. The core side's flush acknowledge, its
synchronizers and its acknowledge toggle run on the free-running core clock and have no reset, so a core reset
alone during the handshake neither ends it nor leaves a stale toggle behind. While the register port is in reset
as well, the clear described under Power-up holds the acknowledge at 0, and the port's pending flag starts a new
flush after release. The port loads its address and data holding registers only when it takes an access, never in
reset or flush.

Power-up
~~~~~~~~

At power-up the flops without reset start at random values. Both acknowledges of a FIFO can start at 1 with a
pointer not zero, or the core side's flush acknowledge at 1 with the request toggle at 1. Each acknowledge then
waits for pointers or toggles that only the far side's flush would clear, and that flush cannot start while the
acknowledge reads 1. Every acknowledge (both sides of each FIFO and the core side of the register handshake) is
therefore held at 0 while its own reset and the far domain's reset are both asserted. The far reset is the output
of that domain's ``reset_sync``, brought in through a ``sync_bit``. The register port side has no acknowledge and
gets no clear. Once a cleared acknowledge has crossed, the pending flag of the far side raises its request. A FIFO
side clears its pointer when it sees the far request, which can happen during the overlap but is certain only
after release, because the clear, two crossings and the request take up to about 16 edges. The register port
clears its request toggle only while it sees the core acknowledge at 1, which the clear holds at 0, so the toggle
is cleared only after release. After release the two flushes of a FIFO end together as a merged flush, and the
register handshake ends as an ordinary flush.

You power the block up by asserting all four resets, starting the four clocks, holding the resets asserted
together for at least 80 ns of running clocks, releasing them in any order and waiting for ``STATUS.ready``. Note
that ``STATUS.ready`` shows only the core's initialisation. A register handshake left stuck by too short an overlap
shows as a ``reg_ack`` that never rises, but a stuck FIFO gives no sign except that it passes no data.

An acknowledge is cleared at the third edge of its own clock after the far reset asserts, two to three cycles
later, or up to five cycles with the allowance. It is cleared only while its own ``reset_sync`` output is low,
which lasts to the second edge after its reset port rises. Five cycles are 80 ns of ``rx_clk`` or ``tx_clk`` and
67 ns of ``core_clk``, which gives the 80 ns rule. It is a sufficient bound with margin, not the overlap that is
needed. Only the pairs of the core with ``rx_clk``, ``tx_clk`` and ``reg_clk`` share a crossing, and in simulation
with shorter overlaps only the register handshake hung, when ``rst_core_n`` was released first after an overlap of
15 ns or less (see *Herat-SAR design review*, Fifth review). The overlap needed is about one to three core cycles,
and only for the register crossing with the core released first. One cleared acknowledge already ends the wait,
because the far side then raises its request and the ordinary flush follows.

Requests, pointers and toggles are not cleared. They reach a known state through the flush after release, and
clearing them on a stale view of the far reset could move a write pointer back after the far side has left its
flush. The clear acts only when the local reset is asserted while the far reset, as last seen through its
synchronizer, is also asserted. A reset of one side alone behaves exactly as the steps above when it asserts more
than five of its own cycles after the far ``reset_sync`` output has risen. Counted from the far reset port, add the
two edges of the far clock that its ``reset_sync`` takes, which is 80 ns for the register crossing. The remaining
cases are safe for the following reasons.

* When a short reset of one side ends before the far synchronizer sees it, only the short side clears its
  acknowledge. The far side keeps its own acknowledge and state, and the short side, which leaves reset with its
  pending flag set, runs the ordinary flush against it.
* When a short reset of one side falls inside a long reset of the other, the long side's pending flag holds its
  request at 1 for as long as its reset lasts. The short side's acknowledge is withdrawn while the long side is still
  in flush, and it rises again from that request at the first edge after the clear ends, so the long side's flush
  goes on and the two flushes merge.
* When the local reset asserts just after the far side's release, before the local synchronizer has seen the
  release, a far side that still holds its request waits as above. A far side that has already dropped its request
  only waits for the acknowledge to fall, and the clear brings that fall forward. The local pointer is then zero,
  because it was cleared while the far request was seen and the local side moved no data since. The request logic
  does not depend on the clear, so the local request rises at the same edge as without it, and the far side stops
  and clears its pointer as in step 2, within the windows below for a reset of the local side alone. Once the clear
  ends, the acknowledge rises again if the local side still sees the far request. This is harmless, because the
  far side cannot drop its request before the clear ends.

No acknowledge is therefore withdrawn while the far side waits on it without its own flush going on, and a pointer
is still cleared only while the far side is in flush.

The local reset asserts asynchronously, and the clear carries that assertion into the next-state logic of the
acknowledge. In a FIFO the result is contained. The pending flag is set at the same instant and holds the side in
flush, the next edge forces the acknowledge to 0, and the far side reads it through a synchronizer. In the register
handshake, if the core side sees the port's request at 0 at that moment, its flush and its acknowledge toggle can
go metastable for one cycle. This is harmless, because the flush later copies the request toggle into the
acknowledge toggle. No simulation covers this case.

Reset windows
~~~~~~~~~~~~~

The windows follow from the crossings. A register that reacts to a change in another domain changes two to three
of its own cycles after that change (the two synchronizer stages and the phase), and five at most with the
allowance. A combinational ready or valid follows one cycle sooner. The release of a reset takes effect after the
second edge of its domain. A pending flag is cleared at the third edge, so a request can fall at the fourth edge
after the rise at the earliest. The write side of each FIFO (``rx_clk`` for the receive FIFO, the core for the
transmit FIFO) takes its pending flag from the aligned reset, which clears it at the fourth edge, so its request
can fall at the fifth. The tables give each step with the allowance and, in parentheses, without it.

.. list-table:: Flush of a FIFO side on a 16 ns clock (period a) against the core (period c)
   :header-rows: 1
   :widths: 60 40

   * - step
     - bound
   * - the reset side raises its request, after assertion
     - 1a
   * - the core raises its acknowledge
     - 5c (3c)
   * - the reset side clears its pointer and, one edge later, drops its request
     - 6a (4a)
   * - the core drops its acknowledge
     - 5c (3c)
   * - the reset side moves its first beat
     - 5a (3a)
   * - total from assertion, 12a + 10c (8a + 6c)
     - 325 ns (208 ns)
   * - total from release after a long reset, receive side, 5a + 5c + 5a (5a + 3c + 3a)
     - 227 ns (168 ns)
   * - total from release after a long reset, transmit side, 4a + 5c + 5a (4a + 3c + 3a)
     - 211 ns (152 ns)

.. list-table:: Register flush, ``reg_clk`` (period p) against the core, with the request toggle at 1
   :header-rows: 1
   :widths: 60 40

   * - step
     - bound
   * - the port raises its request, after assertion
     - 1p
   * - the core raises its acknowledge
     - 5c (3c)
   * - the port clears its request toggle
     - 5p (3p)
   * - the core copies the cleared toggle
     - 5c (3c)
   * - the port drops its request
     - 5p (3p)
   * - the core drops its acknowledge
     - 5c (3c)
   * - the port takes its first access
     - 5p (3p)
   * - total from assertion, 16p + 15c (10p + 9c)
     - 840 ns (520 ns)
   * - total from release after a long reset, 4p + 5c + 5p (4p + 3c + 3p)
     - 427 ns (320 ns)

A window ends at the later of its two totals. Counted in edges of the reset side's clock after the fall or the rise
of its reset port, this gives the figures below, which *Herat-SAR ports and registers* quotes.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - event
     - with the allowance
     - without
   * - first beat taken at ``rx_`` after ``rst_rx_n``, with the core ready (edge after the fall, edge after the rise)
     - 21st, 15th
     - 13th, 11th
   * - first beat read by the transmit side after ``rst_tx_n``
     - 21st, 14th
     - 13th, 10th
   * - first access taken by the register port after ``rst_reg_n``
     - 21st, 11th
     - 13th, 8th
   * - core edges after ``rst_rx_n`` falls at which the core still reads the receive FIFO
     - 6
     - 4
   * - core edges after ``rst_tx_n`` falls at which the scheduler still writes the transmit FIFO
     - 6
     - 4
   * - ``rx_clk`` edges after ``rst_core_n`` falls at which ``rx_ready`` can still be 1
     - 4
     - 2
   * - ``tx_clk`` edges after ``rst_core_n`` falls at which the transmit port still reads the FIFO
     - 5
     - 3
   * - ``rx_clk`` cycles from ``STATUS.ready`` to the first beat taken at ``rx_``
     - 2 to 5
     - 2 to 3
   * - cycles from the core carrying out an access to ``reg_ack``
     - two core cycles and 2 to 5 ``reg_clk`` cycles
     - two core cycles and 2 to 3 ``reg_clk`` cycles

These windows are for a reset of one side alone. When the resets of both sides of a crossing overlap for at least
80 ns of running clocks (at power-up, at scan exit, or for two resets of one crossing), each acknowledge is cleared
within five cycles of its own clock after the overlap begins (three without the allowance). Each flush may then
have to run every step after that clear. The steps below are counted from the start of the overlap, and the later
release comes at least 80 ns after that start.

* In a FIFO the cleared acknowledge raises the far request, the request raises the acknowledge again, the request
  falls, the acknowledge falls, and the far side moves its first beat. The steps alternate between the sides, so
  they take 5a + 5c + 5a + 5c + 5a + 5c = 15a + 15c (9a + 9c), whichever side starts. Both sides move data at most
  15a + 15c - 80 ns = 360 ns (9a + 9c - 80 ns = 184 ns) after the later release.
* In the register handshake the core's acknowledge is cleared after 5c and the port raises its request 5p later.
  Steps 2 to 7 of the register flush table follow, 15c + 15p, so the steps take 20c + 20p (12c + 12p) in all. The
  port takes its first access at most 20c + 20p - 80 ns = 987 ns (12c + 12p - 80 ns = 560 ns) after the later
  release.

A longer overlap only moves these steps earlier, and the steps that wait for a release (an acknowledge that rises
again, a pending flag that clears) end within the sums. The first beat at ``rx_`` also waits until 2 to 5
``rx_clk`` cycles after ``STATUS.ready``. No bound is derived for resets of one crossing that overlap for less than
80 ns of running clocks, where one acknowledge can be cleared without the other and one flush can wait for the rest
of another. The power-up simulation gives the ends below, as the longest time over its draws from the last release
to the end of each flush, and they lie within the bounds.

.. list-table:: End of the power-up flushes after the last release, RTL simulation
   :header-rows: 1
   :widths: 46 18 18 18

   * - run
     - receive FIFO
     - transmit FIFO
     - register handshake
   * - ``make -f flow/checks.mk powerup``, 200 draws, resets held for eight ``reg_clk`` cycles, random order
     - 151.3 ns
     - 153.0 ns
     - 348.8 ns
   * - ``make -f flow/checks.mk powerup-overlap``, 80 ns overlap, ``rst_core_n`` first, 100 draws
     - 146.3 ns
     - 145.6 ns
     - 358.3 ns
   * - the same, ``rst_core_n`` last, 100 draws
     - 149.6 ns
     - 149.1 ns
     - 359.9 ns

After ``rst_core_n`` rises the core sweeps the 512 contexts to IDLE, one per cycle, and rebuilds the free list
meanwhile. The sweep starts at the first edge after release (the third after the rise) and ends at the 512th
edge after release, and ``STATUS.ready`` is registered from it at the next edge. ``STATUS.ready`` therefore rises at
the 515th ``core_clk`` edge after ``rst_core_n`` rises, or the 516th if the first stage of ``reset_sync`` resolves
late. ``dsp_in_ready`` and the bits of ``dsp_in_class_ready`` below ``NUM_CLASSES`` are registered from it and rise
together at the next edge, because after a core reset every class is unshaped, holds no slot and has a full bucket.

Effects of each reset
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_core_n``
     - All core logic is reset, with configuration and counters back at their reset values. Both FIFOs are
       flushed on their far sides. The register port keeps its side of the handshake, and the core side's
       request synchronizer and acknowledge toggle have no reset, so an access in flight completes as given in
       *Herat-SAR ports and registers*, Register access during resets. The transmit port goes on sending beats
       that have crossed until it sees the flush. If the last
       beat loaded into its output register lacks ``tx_eop``, the segment is open. A beat already shown stays
       until the link takes it, and the port then shows one closing beat carrying ``tx_eop`` and ``tx_err``. A
       shown header beat 0 is thus followed by the closing beat alone, a shown eop beat needs none, and a header
       beat 0 still held in the FIFO by the start rule is dropped with the FIFO. The initialisation is given under
       Reset windows, and the parser starts out resynchronizing. At ``dsp_in`` the first beat taken after the reset is
       dropped without a count when it lacks ``dsp_in_sop`` (see Segmenter).
   * - ``rst_rx_n``
     - The receive port and both sides of the receive FIFO are reset. The parser abandons the segment in progress
       and returns the cells it took. Its context gets back the record from before the segment, except when the
       segment's header released an old chain (a start segment on an OPEN context), in which case the context goes
       to IDLE, and except when the header failed or dropped the segment, in which case that outcome stands. The
       rewrite is a context operation. The parser starts out resynchronizing, and ``cg_rx`` stays open while the
       core side of the receive FIFO is in flush, so that the parser takes this state even when its gate was
       closed at the reset.
   * - ``rst_tx_n``
     - The transmit port and both sides of the transmit FIFO are reset. Once the core sees the flush, the
       scheduler's sender stops. Every segment that it has started to read from its slot, at most two, whose last
       beat has not yet entered the FIFO is abandoned. Its beats still in the scheduler are dropped, its slot is
       freed if still held, and ``TX_ABORTED`` of its class counts 1. The token charge and the deficit spent on it
       are kept. A segment that the round robin has picked but not started, and the queued slots, are sent
       afterwards. While the flush lasts, the round robin can still pick a segment if it holds none, and that
       segment is sent first afterwards. Each segment is counted once, in ``TX_SEGMENTS`` (and ``TX_PDUS``) when
       its last beat enters the FIFO, or in ``TX_ABORTED``. Beats in the FIFO and the port are dropped, so up to six
       counted segments never leave whole: the one cut at ``tx_``, when its last beat had entered the FIFO, and five
       whole ones of three beats.
   * - ``rst_reg_n``
     - The register port and both sides of the handshake are reset. Configuration and counters keep their values.
       A write in flight takes effect whole or not at all.

No port accepts a transfer while the logic behind it is in reset or initialising.

The reset assertion change closes the fourth review's case 7. Its trace of every path from a reset assertion to a
write enable, a pointer or toggle step or a read-data register is kept beside the patch in ``eco/`` and included
below. The main line's RTL carries the change. Releases 1.1 and 1.3 are built without it, and releases 1.2 and 1.4
lay it out as a functional change on their layouts.

.. include:: ../eco/reset_section.rst

Latency budget
--------------

From the ``rx_clk`` edge that takes the last beat of an end segment to the first beat of that PDU valid at
``dsp_out`` takes at most 13 core cycles without contention (the specification's limit). The plan allows 11.2.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - receive FIFO write
     - 1.2
   * - pointer synchronizer, two stages and phase
     - 3
   * - FIFO read into the parser
     - 1
   * - last-beat length check
     - 1
   * - enqueue to the class queue
     - 1
   * - ``dsp_out`` selects the queue, with ``cg_out`` already enabled by the enqueue one cycle ahead
     - 1
   * - read address at the bank
     - 1
   * - read data through the bank mux, registered
     - 1
   * - output register
     - 1
   * - total
     - 11.2

The testbench's latency run measures this as ``FIGURE pdu_latency_cycles`` at random clock phases. Its workload run
prints ``FIGURE segment_cycles``, the most port-clock cycles that one 256-byte segment takes at ``rx_`` or ``tx_`` in
steady state (34), and checks that a 256-byte PDU crosses ``dsp_in`` and ``dsp_out`` in 32 consecutive core cycles
with ready held.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organisation
     - port 0 (write)
     - port 1 (read)
   * - ``ctx``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - 512 x 64
     - loop write-back, sweep
     - loop read
   * - ``rbuf``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 6
     - 3 banks of 512 x 64
     - cell writes
     - ``dsp_out`` reads
   * - ``stg``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - 256 x 64
     - segmenter writes
     - scheduler reads

Each macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``) in which port 0 only writes and port 1 only
reads. The macros give read data after the falling edge and have a typical-only Liberty model, so a read leaves
about half a period for wire and the bank mux, and every figure on those paths is an estimate. The worst ``rbuf``
read, about 2.4 mm from bank to mux, is estimated at 3.7 ns of the 6.27 ns that the half period leaves after
uncertainty. A read and a write of one address in one cycle happen only in ``ctx``, where forwarding replaces the
read. A cell is read only after its PDU is queued, and a slot only after it is queued.

Each macro's LEF has pins on all four faces. On a 512x32 macro, ``din0``, ``dout0`` and ``wmask0`` are on the
south face, ``clk0``, ``csb0``, ``web0`` and most of ``addr0`` on the west face, ``dout1``, ``clk1`` and
``addr1[1:0]`` on the north face, ``addr1[6:2]`` and ``csb1`` low on the east face, and ``addr1[8:7]`` on the south
face. The 256x32 macro is alike, with ``clk0`` on its south face. Supply pins are vertical met4 bars, so a macro is
placed only in R0, MX, MY or R180, never rotated, to keep the met5 straps crossing them.

Size
----

.. list-table::
   :header-rows: 1

   * - part
     - planned cells at ``NUM_CLASSES`` = 8
   * - receive port, FIFO, parser
     - 2,500
   * - context engine, sweep, scanner
     - 2,500
   * - buffer manager (link table, descriptors, free list, queues)
     - 9,500
   * - ``dsp_out``
     - 1,500
   * - segmenter and staging
     - 3,000
   * - scheduler
     - 6,000
   * - transmit FIFO and port
     - 1,200
   * - registers and handshake
     - 3,500
   * - counters
     - 6,000
   * - total
     - about 35,700

Three parts grow with the class count: the scheduler (about 700 cells a class), the class registers (about 100
flops a class) and the counters (five 32-bit counters a class, about 750 cells). So a class adds about 1,550 cells,
and the estimate is 35,700 + 1,550 x (``NUM_CLASSES`` - 8) cells. ``NUM_CLASSES`` is set from the first synthesis
to the value within 4 to 12 that comes nearest 37,000 cells.

The first synthesis at the slow corner (``flow/synth.tcl``, mapped for delay, buffers and inverters included) gave
41,857 cells at 4 classes, 50,925 at 8 and 59,700 at 12, so a class costs about 2,200 cells and
``NUM_CLASSES`` is 4. The RTL, the testbench and the flow all use this default. The count stays 13% above the
plan's figure, because the buffer manager alone maps to 19,257 cells: its descriptor table, link table and queue
pointers are flip-flops, each read through a 96-way multiplexer. The design is neither padded nor cut to reach the
planned size.

.. list-table::
   :header-rows: 1

   * - part
     - cells at ``NUM_CLASSES`` = 4, first synthesis
   * - receive port, FIFO, parser
     - 2,325
   * - context engine, sweep, scanner
     - 2,981
   * - buffer manager
     - 19,257
   * - ``dsp_out``
     - 1,629
   * - segmenter and staging
     - 1,219
   * - scheduler
     - 5,405
   * - transmit FIFO and port
     - 1,739
   * - registers, counters and handshake
     - 6,633
   * - receive glue, synchronizers, clock muxes and gates
     - about 650
   * - total, flattened with ties and feed-through buffers
     - 41,857

The flow now maps the flattened design, and at 4 classes its count then turns mostly on the leaf clock gates that
synthesis infers. A register with an enable and no leaf gate holds its value through a multiplexer, so the count
rises as fewer leaf gates are inferred. Run r08 (commit b7dac70) is the first run on the frozen netlist. Synthesis
infers no leaf clock gates there (see Clock structure), and the flat netlist has 51,067 cells, 38% above the
planned 37,000. The earlier runs in the table below had leaf gates.

.. list-table::
   :header-rows: 1

   * - run
     - leaf clock gates
     - cells, flat netlist at ``NUM_CLASSES`` = 4
   * - r05
     - 212
     - 38,554
   * - r06, r07
     - 63
     - 44,921
   * - r08, frozen netlist
     - none
     - 51,067

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze. The core area is

   A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`macros`) / 0.45

where A\ :sub:`cells` is the standard-cell area of the synthesized netlist with every flip-flop counted at the size
of its scan cell, before taps, clock tree and repair, and A\ :sub:`macros` = 8 x 683.1 x 416.54 + 2 x 479.78 x
397.5 um\ :sup:`2` = 2.66 mm\ :sup:`2`. The core is a rectangle no longer than 1.5:1. The macro rows need width, so
the core takes the longest allowed side, W = sqrt(1.5 A\ :sub:`core`) rounded down to the 0.46 um sites and
H = A\ :sub:`core` / W rounded up to the 2.72 um rows. The die is 22 sites wider than the core on each side
(10.12 um) and 4 rows taller on each side (10.88 um).

Two rows of four 512x32 macros with 80 um gaps span 4 x 683.1 + 3 x 80 = 2,972.4 um. The floorplan needs a side
strip of at least 60 um at each end of the rows, so the core must be at least 3,092.4 um wide. At 1.5:1 that width
needs A\ :sub:`core` of at least 6.38 mm\ :sup:`2`, so A\ :sub:`cells` of at least 0.21 mm\ :sup:`2`. Below that
the floorplan stops with an error.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured, run r08
   * - A\ :sub:`cells`
     - 0.45 mm\ :sup:`2`
     - 0.436 mm\ :sup:`2` (435,972 um\ :sup:`2`, 51,067 cells)
   * - A\ :sub:`macros`
     - 2.66 mm\ :sup:`2`
     - 2.66 mm\ :sup:`2` (2,657,733 um\ :sup:`2`)
   * - A\ :sub:`core`
     - 6.91 mm\ :sup:`2`
     - 6.87 mm\ :sup:`2` (6,874,899 um\ :sup:`2`)
   * - core W x H
     - 3.22 mm x 2.15 mm
     - 3211.26 um x 2143.36 um (aspect 1.498)
   * - die
     -
     - 3231.50 um x 2165.12 um
   * - macro rows
     - two
     - two, along the north and south edges
   * - side strips
     -
     - 119.4 um
   * - central band
     -
     - 1,204.96 um

RTL freeze is declared in the README's RTL freeze section, on the RTL of commit ee475dc, and from then on the
outline is derived from the frozen netlist. Run r08 (commit b7dac70) is the first run on that netlist, and its
outline above is that derivation, so it is the block's fixed outline. The r06 outline (core 3197.92 um x
2135.20 um) came from a synthesis that still inferred 63 leaf clock gates (44,921 cells).

The floorplan script holds these figures as constants: a core of 3211.26 um x 2143.36 um in a die of 3231.50 um x
2165.12 um, 6,996,585 um\ :sup:`2`, within the specification's limit of 6,996,586 um\ :sup:`2`. An RTL change after
freeze moves the starting utilization, which the floorplan prints, and never the outline.

Placement
~~~~~~~~~

The logic lies in one central band between two rows of 512x32 macros, which stand along the north and south core
edges. The pins set the two flows through the band: receive from the west edge's north half to the east edge's
north half, and transmit from the east edge's south half to the west edge's south half.

* The north row (``ctx_lo``, ``ctx_hi``, ``rbuf_b0_lo``, ``rbuf_b0_hi``, from west to east) is flipped (MX), and
  the south row (``rbuf_b1_lo``, ``rbuf_b1_hi``, ``rbuf_b2_lo``, ``rbuf_b2_hi``) is in R0. So every macro's read
  port (``dout1``, ``addr1[1:0]`` and ``clk1``, on the top edge of its LEF) faces the central band.
* The write port (``din0``, ``wmask0`` and ``addr0[1:0]`` on the bottom edge of the LEF, and ``addr1[8:7]``) faces
  an outer channel of 50 um between the row and its core edge. Each row is then moved down until the top edges of
  its macros lie 0.8 um above a multiple of 6.9 um.
* Macros in a row stand 80 um apart, and the rows are centred across the core, with a side strip at each end.
  ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` on the LEF west face and ``addr1[6:2]`` and ``csb1`` on the east
  face are reached through the gaps and the side strips, and so are the outer channels. No net has to cross a row
  to join two parts of the logic.
* Every gap holds a soft placement blockage between the halos. Global placement leaves the gaps empty, but repair
  can still put there the buffers that the pins' 0.04 ns transition limit needs.
* Every macro has a 10 um halo, and the placement rows are cut around it.
* The two ``stg`` macros (``stg_lo`` west of ``stg_hi``, both in R0, 80 um apart) stand in the central band,
  centred on its height, with the pair centred at three tenths of the core width, toward the transmit pins. The
  segmenter reaches their write ports on the south faces and the scheduler their read ports on the north faces.
* No macro is rotated.
* The eight root gates of ``core_clk`` are placed with the clock tree, in two rows of four at the middle of the
  central band, so that every subtree starts at the same time. The trunk runs to them from the ``core_clk`` mux at
  the south edge. The ``rx_clk`` root gate stands at the centre of that domain's sinks (see Tree).
* Each DSP port's register and its port buffer are moved to the port's pin after global placement, in the row
  nearest the pin, so that the 6.7 ns port budget is spent on the wire to the DSP.
* Each SRAM output that drives a net gets a ``buf_4`` beside its pin, so that the macro drives one short net within
  its Liberty's 27.56 fF.

At the r08 height of 2,143.36 um the outer channels come out at 55.84 um (north) and 49.48 um (south), and with the
two macro rows they take 55.84 + 49.48 + 2 x 416.54 = 938.40 um. That leaves 1,204.96 um for the central band,
from 476.90 um to 1,681.86 um above the south die edge. The rows span x = 129.72 um to 3,102.24 um on the die.

.. list-table:: Macro placement, run r08 (lower-left corners in die coordinates)
   :header-rows: 1

   * - macros, west to east
     - orientation
     - x (um)
     - y (um)
   * - ``ctx_lo``, ``ctx_hi``, ``rbuf_b0_lo``, ``rbuf_b0_hi``
     - MX
     - 129.72, 892.86, 1,656.00, 2,419.14
     - 1,681.86
   * - ``rbuf_b1_lo``, ``rbuf_b1_hi``, ``rbuf_b2_lo``, ``rbuf_b2_hi``
     - R0
     - 129.72, 892.86, 1,656.00, 2,419.14
     - 60.36
   * - ``stg_lo``, ``stg_hi``
     - R0
     - 454.02, 1,013.84
     - 879.80

The floorplan check holds the placed design to the limits in the table below.

.. list-table:: Floorplan rules
   :header-rows: 1

   * - item
     - floorplan
     - floorplan check
     - run r08
   * - gap between macros in a row
     - 80 um with a soft blockage
     - at least 60 um, a soft blockage in every gap
     - 80 um
   * - outer channel
     - 50 um, then aligned
     - at least 40 um
     - 55.84 um north, 49.48 um south
   * - central band
     - the rest of the core height
     - at least 800 um, both ``stg`` macros inside
     - 1,204.96 um
   * - side strip
     - the rest of the core width, at least 60 um
     -
     - 119.4 um
   * - halo
     - 10 um
     - at least 5 um
     - 10 um
   * - orientation
     - MX in the north row, R0 elsewhere
     - R0, MX, MY or R180
     - as planned

The edge rows replace a first layout in which both rows stood together in the north two thirds with a 150 um read
channel between them. The SRAM macros block met1 to met4, and in that layout about 2,500 nets had to cross the
south row through its three 60 um gaps, so its first trial route overflowed.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - global route overflow (gcells)
     - wire
   * - r04
     - eight classes, rows together with a 150 um read channel, 60 um gaps, with the clock tree
     - 4,215, of which 3,125 over the macro rows
     -
   * - r06 (commit cf61f3e)
     - four classes, 44,921 cells, rows along the edges, 80 um gaps, without the clock tree
     - 0
     - 4.15 m
   * - r08 (commit b7dac70)
     - four classes, frozen netlist without leaf clock gates, 51,067 cells, rows along the edges, 80 um gaps
     - not run to routing
     -

Run r09 routes the same placement with a changed clock-tree stage, and its figures are not final yet.

At detailed placement in run r06 ``core_clk`` setup WNS was +0.045 ns at ss_100C_1v60 with ideal clocks. In run r08
the scan stage, which follows detailed placement, reported ``core_clk`` setup WNS of -0.063 ns on four endpoints
under the same conditions. The r08 figure at detailed placement itself was not recorded. Both are estimates,
because the SRAM timing model is typical-only. Figures after the clock tree and routing of this floorplan are not
final yet, so none is given here.

Pins face the central band, except on the south edge, where each group sits where its nets reach the band without
crossing a macro. East and west pins are on met3 and south pins on met2. Nothing is placed on the north edge.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
   * - west, northern half, within the central band
     - ``rx_``
   * - west, southern half, within the central band
     - ``tx_``
   * - east, northern half, within the central band
     - ``dsp_out_``
   * - east, southern half, within the central band
     - ``dsp_in_``
   * - south, in the west side strip
     - ``rx_clk``, ``rst_rx_n``, ``tx_clk``, ``rst_tx_n``
   * - south, in the south row's middle gap
     - ``core_clk`` (at the middle of the edge), ``rst_core_n``, ``scan_clk``, ``scan_``
   * - south, in the east side strip
     - ``reg_clk``, ``rst_reg_n``, ``reg_``

This is the pin table of the floorplan script. Runs r07, r08 and r09 placed the pins as it gives, and the
floorplan check passed on the r07 placement with these pin rules. Run r06 still had the link clocks and resets at
the middle of the west edge and the register port at the south end of the east edge.

Power grid
~~~~~~~~~~

Signals route on met1 to met4, and met5 carries power only. The grid has met4 and met5 straps over the whole core,
and met5 crosses the macros to reach their met4 rings. The static drop must be 3% or less per rail (54 mV),
counting each SRAM as 4 mA (7.2 mW at 1.8 V).

Clock structure
---------------

The ``core_clk`` port enters at the middle of the south edge. Behind its ``clock_mux`` and root buffer sit eight
root gates, each a ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp_4`` with its test enable from
``scan_en``. Each enable is computed in the cycle before the edge that it opens, from flip-flops and a few gates,
and the gate latches it while the clock is low. Every gate is also open while its domain is in reset, so that
registers behind a closed gate still take their reset.

.. list-table::
   :header-rows: 1

   * - gate
     - subtree
     - enabled while
   * - ``cg_rx``
     - parser, context engine, ``ctx`` clocks
     - the receive FIFO is not empty, its core side is in flush, a segment is in progress, the sweep or a scanner
       pass runs, and for 4 cycles after
   * - ``cg_buf``
     - buffer manager tables (link table, descriptors, free list, prefetch, receive queues), ``rbuf`` port 0
     - the free list is rebuilt after a core reset, the prefetch refills, a segment is in progress, or an
       allocation, enqueue, dequeue or release is requested one cycle ahead by the parser, ``dsp_out`` or the
       scanner
   * - ``cg_out``
     - ``dsp_out``, ``rbuf`` port 1
     - a receive queue is not empty, a PDU is being read, a beat is in the read pipeline, the skid buffer or the
       output register (``dsp_out_valid`` at 1), a queue pop or a release is pending, or an enqueue comes one
       cycle ahead
   * - ``cg_seg``
     - segmenter state and skid buffer storage, ``stg`` port 0
     - a beat is in the ``dsp_in`` port registers (``dsp_in_valid_port`` at 1) or in the skid buffer
   * - ``cg_sched``
     - scheduler, slot free list and slot queues, ``stg`` port 1
     - a slot is queued, a segment is in flight, a bucket differs from its ``BURST``, or the segmenter requests a
       slot allocation, enqueue, refund or drop one cycle ahead
   * - ``cg_reg``
     - configuration registers, read-data register
     - a register access is pending
   * - ``cg_count``
     - global and per-class event counters
     - a counter strobe is 1, or a register write is pending
   * - ``cg_tx_fifo``
     - transmit FIFO storage
     - the scheduler writes a beat into the FIFO

The ``rx_clk`` mux has one root gate, ``cg_rx_fifo``, for the receive FIFO storage and the data bits of the port's
beat register. It is enabled while the port takes a beat from the link or writes one into the FIFO. The beat
register's valid bit is on the ungated clock, so a beat taken at one edge is written into the FIFO at the next, or
dropped there if a flush has begun, and never waits behind a closed gate.

The ``dsp_in`` port registers, ``dsp_in_ready``, ``dsp_in_class_ready`` and the segmenter's admission flags are on
the ungated clock, so a beat is never frozen in a port register, and the class bits follow register writes while
``cg_seg`` and ``cg_sched`` are closed. The segmenter's slot, token and counter requests come only from a beat at the
head of its input, which keeps ``cg_seg`` open, and each of them opens ``cg_sched`` for the same edge. The
``dsp_out`` ready register sits behind ``cg_out``. It is loaded at the first edge that the gate passes, at least two
edges before a beat can reach the output register, so a stale ready is never used. The gate stays open until the
edge that clears ``dsp_out_valid`` after the last beat, so an eop beat is shown once.

The time base, the open-context count, the scanner's control, the counter strobes, the FIFO pointers and
synchronizers, the register handshake and the gate enables sit on the ungated clocks behind the muxes. ``tx_clk``
and ``reg_clk`` have no root gate: each clocks about 100 registers, the transmit port's output register and the
register port's holding registers among them.

A write in the cycle in which a gate opens is taken, since the enable and the write are the same condition. The
FIFO pointers and the flush handshakes stay ungated, so a reset of one domain alone and the flush that follows it
in the other domain do not depend on a gate. Every counter strobe comes from a flip-flop on the ungated clock, so
the counter gate opens for each increment and for a clearing write, and a counter read needs no counter clock.

Synthesis infers no register clock gates. With leaf gates inferred for enables shared by 32 registers or more (63
gates over about a third of the registers, run r07), the gated registers sat one level deeper than the rest, and
the tree builder delayed every other branch to match; registers with an enable now hold their value through a
multiplexer, which took the flat netlist from 44,921 to 51,067 cells (run r08). The root gates remain the only
clock gates, as the idle power figure needs.

Idle power
~~~~~~~~~~

The specification's idle figure is measured in the workload's idle window. There the link passes idle frames: both
link clocks run, ``rx_valid`` is 0 and ``rx_ready`` is 1, and ``tx_valid`` is 0. The DSP sends nothing and keeps
``dsp_out_ready`` as in the full-load window. The register port is quiet after the registers were programmed. The
block holds no PDU and no staged segment, the scanner finds no open context, and every shaped bucket has refilled to
its ``BURST``, so every root gate stays closed. A bucket refills within ceil(D/``RATE``) x 256 core cycles of the
last start of its class, where D is what the bucket lacks (at most ``BURST`` plus one MTU), so the window must begin
that long after the load, or leave the classes unshaped. The workload's one shaped class has a ``RATE`` of 4096 and
refills within 256 cycles of its last start, well before its idle window. What toggles in the window is the ungated
part of each clock tree and the registers on it: the time base and the scanner's control, the FIFO pointers and
synchronizers, the register handshake and the ``tx_clk`` and ``reg_clk`` registers.

In run r11 the counters, the transmit FIFO storage and the receive FIFO storage sat on ungated clocks, and idle
power was 24.8% of full-load power against the specification's 15%. Together they drew 9.8 of the 12.4 mW in idle
(see *Run r11: idle power by clock group*), and they now sit behind ``cg_count``, ``cg_tx_fifo`` and
``cg_rx_fifo``. On the synthesized netlist the idle figure falls from 17.7% to 4.7%. The figure on a final netlist
waits for the next layout run.

Tree
~~~~

The clock-tree stage builds the structure below, and the tree builder fills in the trees under it. The aim is few
buffer levels between each root and its sinks, since every ``clkbuf_16`` level costs 0.4 to 0.5 ns at the slow
corner with the wire it drives.

* Each domain's ``clock_mux`` stands just inside the core at its clock pin, sized up to ``mux2_4``.
* A ``clkbuf_16`` beside the ``core_clk`` mux drives the trunk, 1,060 um of wire up the south row's middle gap to the
  middle of the central band. The ``core_clk`` root gates stand there in rows of four, with the buffer of the ungated
  registers, so every subtree starts at the same time.
* Each root gate drives its SRAM clock pins apart from its registers: each pin has a ``clkbuf_16`` feed beside the
  gate, which drives the wire to a ``clkbuf_16`` beside the pin. In run r12 one ``clkbuf_16`` beside ``cg_buf`` drove
  the wires to all six ``rbuf`` port 0 pin buffers, up to 1,500 um away, and they saw 1.34 ns of slew at the slow
  corner.
* An SRAM clock pin with an offset in the skew schedule is built alike. Its offset is reached by the balancing below.
* The registers of each root gate, and the ungated registers, are split into regions of at most 150 sinks and
  300 um on a side, by halving the longer side at the median. The port registers form regions of their own. Every
  region gets a branch of its own: a chain of ``clkbuf_16`` repeaters from beside the gate to the region's centre.
  The first repeater of each branch stands beside the gate, and the others stand evenly along the path, vertical
  leg first, moved out of any macro's keep-out. All branches of one gate have the same number of repeaters, one for
  each 900 um of its longest branch, so they start balanced and the delay added later only evens out wire length.
* A gate with ten loads or fewer (branches and SRAM feeds) drives its first repeaters itself. A larger one keeps a
  ``clkbuf_16`` drive buffer for each 16 branches: ``cg_sched`` alone with 25 branches took 1.3 ns, and one drive
  buffer with 32 branches had 0.47 ns of slew.
* The tree builder builds a tree at each region of more than 60 registers, two or three levels deep. A smaller
  region gets a ``clkbuf_8`` leaf buffer for each cluster of at most 16 registers within 100 um, driven by the
  branch's last repeater. The tree builder had hung such regions' registers, mostly port registers in a column
  along an edge, on nets of over 300 um, whose split put a sixth level above them and set the domain's latest
  arrival (run r20's first start), and driven by the last repeater alone they left 975 clock pins over 0.2 ns of
  slew (run r20).
* Run r11 built one tree for each root gate, and the buffer manager's 3,567 registers took five levels below the
  drive buffer. Runs r12 to r19 built regions of up to 900 sinks and 1,200 um whose buffers all stood beside the
  gate, each driving one long unbuffered wire to its region, with the first region left on the gate's drive buffer.
* The trunk and branch nets get a non-default rule of twice the width and spacing on met3 and met4 at the tree
  stage, and the global route takes it off again. In a trial global route with the rule kept, on the tree of
  commit f4d36c6 built on run r18's placement, the router took the rule off 53 nets itself and had not ended its
  rip-up after 43 rounds when it was stopped. Over 100 branches leave the middle of the band beside the gates, and
  the tracks there do not allow the rule.
* A ``clkbuf_16`` beside the ``rx_clk``, ``tx_clk`` and ``reg_clk`` muxes drives each of those trees. The ``rx_clk``
  root gate and that domain's ungated registers each get a buffered net of their own, both at the centre of the
  domain's sinks.
* A leaf net whose registers span more than 300 um (x plus y) gets a ``clkbuf_8`` for each 150 um square that they
  lie in. In run r12 such leaf nets, mostly of port registers by the edges and of the small domains, gave the 151
  clock pins over 150 ps at the typical corner.
* The ``rx_clk``, ``tx_clk`` and ``reg_clk`` trees are delayed as a whole, by ``clkbuf_2`` buffers ahead of their
  mux buffers, until their mean arrival is within 0.8 ns of ``core_clk``'s. In shift mode ``scan_clk`` clocks all
  four domains, and the port registers must stand within 1.2 ns of their mean. The delay moves a whole domain, so its
  skew and its own port budgets are unchanged.
* The trees then end at different latencies. A region or subtree whose latest sink is more than a quarter of the
  window before the domain's latest, and whose earliest lies outside the window, gets ``clkbuf_2`` delay buffers at
  its root, which sit behind the root gate and stop with it. Each SRAM clock pin that arrives before the window gets
  a buffer beside it. The window is 0.55 ns in ``rx_clk``, ``tx_clk`` and ``reg_clk`` and 0.30 ns in ``core_clk``,
  half its share of the skew target: with 0.55 ns, regions left at the bottom of the window arrived up to 0.21 ns
  earlier on run r21's extraction than estimated, and the engineering change stage put 270 leaf delay buffers into
  the routed layout; with 0.30 ns it put 28 (run r22). A pin in the skew schedule is held at its offset instead, and takes no part in the latest arrival or the mean.
  No register gets a delay buffer of its own: run r11 carried 140 such buffers at leaf nets and port registers,
  and each toggled in idle wherever its subtree did.

The tree stage estimates clock wire with met2 and met3 values. Run r11's tree nets ran 94% on met3 and met4 and its
leaf nets 96% on met1 and met2, at about equal length, so met3 and met4 values made the leaves several times too
fast, and in run r12 the largest ``cg_buf`` region arrived 0.3 ns later extracted than balanced.

Insertion delay at the slow corner is budgeted by level, so that the latest register arrives at 3.8 ns or less on
the extraction. That leaves 0.2 ns of the specification's 4.0 ns for what the engineering change stage adds. Delay
buffers from the balancing go only on branches that arrive early, so they stay inside the budget of the latest.

.. list-table::
   :header-rows: 1

   * - level
     - budget (ns)
     - latest arrival after it (ns)
   * - ``clock_mux``
     - 0.35
     - 0.35
   * - trunk: the mux buffer and 1,060 um of wire to the gates
     - 0.40
     - 0.75
   * - root gate, with its drive buffers where it keeps them
     - 0.75
     - 1.50
   * - branch: two repeaters, at most 900 um of wire each
     - 0.80
     - 2.30
   * - region tree: its root and one or two levels to the registers
     - 1.20
     - 3.50
   * - extraction against the tree stage's estimate
     - 0.30
     - 3.80

Run r11's tree spent 0.32 ns to the mux output, 0.84 ns more to the root gates' outputs, 0.2 to 0.4 ns in balancing
buffers ahead of the drive buffers, and 2.6 to 3.3 ns from the drive buffer to the leaves, in up to six levels, and
its latest sink arrived at 4.727 ns. On run r18's extraction the latest register, in the buffer manager, arrived at
4.094 ns through nine levels: the mux (0.32 ns), the mux buffer (0.63), an engineering change repeater on the trunk
(1.05), ``cg_buf`` (1.72, with 0.42 ns of slew on its ten loads), its drive buffer (2.20), and four levels of the
region's tree (2.73, 3.13, 3.67 and 4.09), whose nets ran 140 to 770 um. *Run r20: branches to small regions* gives
the table of every root gate and the budget against run r20's extraction, where the latest register arrived at
3.742 ns before the engineering change stage. After that stage runs r20 and r21 ended at 4.112 and 4.185 ns (*Run
r21: leaf buffers in the small regions*).

The engineering change stage works on the extracted route. It delays the ungated ``rx_clk`` subtree until its mean
is within 0.15 ns of the FIFO subtree's, because the link's port registers sit in it. It puts repeaters on clock
nets whose pins are slow, as few as keep each piece of a long net within 900 um. It then balances ``core_clk``: a
region whose latest register ends after 4.1 ns (with the 5% derate) sheds buffers of the delay chain ahead of it,
and a leaf whose registers all arrive before a 0.63 ns window gets a ``clkbuf_2`` ahead of its driver. On run r14
that left the registers at 3.437 to 4.390 ns without derates. The stage balances in its first two rounds; since
run r18 a third round, where the second leaves a miss, sheds the delay buffers that drive a late unscheduled clock
pin alone and leaves the balance as the second round's extraction measured it. On run r18 the registers arrive at
3.457 to 4.094 ns without derates, so the skew meets the 0.7 ns limit and the latest sink is 0.094 ns over the
4.0 ns insertion target. Since run r23 the third round adds no repeater to a clock net. It splits a slow clock net
between its buffer and a copy of it at the centre of the farther half of the loads, on the same input net, so no
level is added. On run r23 the registers arrive at 3.363 to 3.889 ns without derates and the latest clock pin, the
``ctx_lo`` write port with its +0.2 ns offset, at 3.933 ns, within the insertion target (*Run r23: clock nets split
in the third round*).

Scheduled offsets
~~~~~~~~~~~~~~~~~

No offset is fixed ahead of layout. An offset is added only where placed or post-tree timing shows a miss on an
SRAM or loop path, and these rules apply to it.

* It is built inside the gated subtree, because the root gates fix each subtree's arrival.
* An early macro pin is tapped between its gate's output and the subtree's leaf level, so the most an early offset
  can gain is about 0.8 ns.
* A late offset must fit in the 0.7 ns between the nominal sink and the 4.0 ns insertion limit.
* No offset exceeds the specification's 1.5 ns, and skew aside from offsets stays within 0.7 ns in each domain.
* Hold at the fast corner grows with every offset, so hold and the hold-buffer area are checked again after each.
* Each offset is recorded in the skew schedule with its reason and the worst slack with and without it.

The candidates are an early clock on the ``rbuf`` and ``ctx`` port 1 pins, for the half-period reads, and a late
clock on the ``ctx`` port 0 pins, where the loop's write ends, for the loop. The estimated worst read needed none;
the routed run r09 missed the ``rbuf`` reads by 0.664 ns, and the ``rbuf`` port 1 pins have an early offset of
1.0 ns. The loop met in runs r09 to r12 without an offset, but a trial of run r13's tree missed its write by
0.519 ns at the global route with the ``ctx`` port 0 pins 0.5 ns before the registers' mean, while the loop's read
had 4.565 ns to spare. The ``ctx`` port 0 pins now have a late offset of 0.2 ns. The skew schedule gives both.

Scan
----

Every flip-flop is a scan flop. There are eight chains: six in ``core_clk``, one in ``rx_clk``, and one for
``tx_clk`` and ``reg_clk`` with a lockup latch between the two parts. No chain crosses another domain, and no chain
ends on a synchronizer's first stage. Root and leaf clock gates pass the clock while ``scan_en`` is 1. The RTL has
the scan ports with ``scan_out`` tied to 0, and the flow stitches the chains.

In scan mode every ``reset_sync`` output is held released, so the clear of the flush acknowledges is off, and
after scan every flip-flop holds an arbitrary value, as at power-up. A reset of one domain alone after scan can
therefore leave a flush handshake waiting forever. To leave scan mode, set ``scan_mode`` and ``scan_en`` to 0 and
then run the power-up sequence: with the four functional clocks running, hold all four resets asserted together
for at least 80 ns, release them and wait for ``STATUS.ready``.

Reference model
---------------

The Python model in ``model/herat_sar_model.py`` follows this plan at the level of transactions, and
``python3 model/test_model.py`` checks it against the rules above. The testbench imports it to build stimulus and
expected results. ``Engine(classes=8, limits=False)`` holds the registers, the receive side and the transmit side.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - call
     - use
   * - ``header_beats(cos, start, end, stream, source, length)``
     - the two 64-bit header beats
   * - ``cut_pdu(payload, cos, stream, source, mtu)``
     - a PDU as a list of ``Segment``, whose ``beats()`` gives the link beats
   * - ``Pdu.beats()``
     - the ``dsp_out`` beats of a PDU
   * - ``receiver.beat(data, sop, eop, mod, err)``, ``receiver.receive(segment)``
     - feed link beats or whole segments, framing errors included
   * - ``receiver.pending(cls)``, ``receiver.deliver()``
     - the PDUs queued to a class, and the next PDU in round robin (its cells are then released and ``RX_PDUS``
       counts it)
   * - ``engine.tick(count)``, ``engine.advance(cycles)``
     - move the time base by ticks or by core cycles, running a scanner pass at each tick
   * - ``transmitter.beat(data, sop, eop, mod, stream, cls, shown)``, ``transmitter.send_pdu(payload, cls, stream, shown)``
     - feed ``dsp_in``, giving each class's staged segments in ``transmitter.staged(cls)``. ``shown`` is the class
       bit that a start was sent under (by default the model's own), and a start that finds no free slot waits
   * - ``transmitter.send()``
     - the next segment by deficit round robin over the staged segments
   * - ``engine.read(addr)``, ``engine.write(addr, value)``, ``engine.counters()``
     - registers and the expected value of every counter
   * - ``engine.reset_core()``, ``engine.reset_rx()``, ``engine.reset_tx(cls)``
     - one-domain resets

The model applies each event whole and in the order it is called, so it is exact for each class's own sequence of
PDUs and segments and for the counters, but not for timing. Where this plan or the collision table leaves an order
free (classes sharing ``dsp_out`` or ``tx_``, a release near a header that needs the cells, a scanner pass near a
segment), the testbench must feed the model in the order it observes, or accept either order. With
``limits=False`` the transmit side assumes the DSP obeys ``dsp_in_class_ready`` and tracks no slots or tokens.
The model raises an error if a chain is ever released twice.

Model checking
--------------

The reassembly protocol and the context loop that carries it are checked in Murphi before the RTL, by two models in
``model/murphi`` that ``make model`` runs with Rumur. Both work at the smallest size at which requests collide, with
one unit of payload standing for 64 bytes, so a cell holds two units.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - model
     - covers
     - leaves out
   * - reassembly messages
     - Two streams, three cells, two classes, an MTU of one or two units that can change between segments and a PDU
       limit of four units. Every header outcome, the last-beat check, delivery, the scanner and the receive reset.
       It checks that every cell has exactly one owner, that a context outside OPEN owns no cells, that each PDU is
       counted once as delivered or lost, and that a delivered PDU holds its own stream's data in order.
     - Time, because the scanner may free any OPEN or DISCARD context at any moment (the link can stall for any
       number of ticks). Source and class checks are folded into one mismatch flag. Framing errors, the transmit
       side, registers and the core reset are not modelled.
   * - context pipeline
     - One rule firing per core edge, two contexts, four cells, an MTU of three units and a two-cell prefetch. Header,
       failure and scanner operations issue by the loop's priority, with the forwarding at distances 1 and 2, and a
       read in the same edge as a write of the same word returns either record. It checks every operation against
       the record it would see if operations ran alone in issue order, single ownership of cells including the
       prefetch and the carried end-segment chain, and that the pipeline drains with every cell free once input
       stops.
     - Source, class and time (a scanner operation's timeout is a free choice). Receive queues are one list
       released oldest first. The receive reset, the core reset and the sweep are not modelled.

The models found these faults, each kept as a counterexample behind a switch in the model and covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - fault
     - rule in this plan
     - covered by
   * - The scanner frees the context of a segment whose payload is still arriving (a link stalled mid-segment),
       and the segment's failure at its last beat releases the chain a second time.
     - The scanner skips the context of the segment the parser has open.
     - ``+test=timeout``
   * - A receive reset writes back the record from before a start segment on an OPEN context, which names the old
       chain that the header has already released, or after a header that failed or dropped the segment.
     - The context goes to IDLE after a restart, and a failed or dropped header's outcome stands.
     - ``+test=resets``
   * - Without the held write-back record, an operation that reads at distance 2 uses a stale record.
     - Forwarding at distances 1 and 2.
     - ``+test=contexts``

The models also fixed two points that this plan had left open: the failure operation of a segment that ends on
header beat 1 issues one cycle after its header operation, and a header's cell check counts the cells in the
prefetch rather than the free list.

The reassembly model applies the receive reset as this plan specifies. Its variant with both exceptions switched
off (a restart left IDLE, and a failed or dropped header keeping its outcome) is the counterexample above, and each
exception alone is needed: with either one off, a cell ends up both free and owned.
