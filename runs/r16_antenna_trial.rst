Run r16: a wire-length limit at placement, judged at the global route's antenna repair
======================================================================================

*Run r11: antennas, layer use and congestion on the global route* found that the nets over the antenna rule are
there on the first global route, most of them driven by repair buffers over 400 to 500 um (median length), and
that a net of a few hundred microns that ends on one buffer input breaks the side-area ratio on met3 first. This
trial tests the fix that record points to: the placement stage's slew and capacitance repair is given a wire
length limit, so that it splits long nets with buffers before routing.

What ran
--------

Commit bbc5cc1's flow (the same as b67bdc7's, which changed only documents) from synthesis to the end of the global route stage, with one change in
``flow/place.tcl``: ``repair_design`` became ``repair_design -max_wire_length 400``. ``make -j2
build/herat_sar/route/herat_sar_global.odb`` on a fresh build folder, four threads a stage (``flow/common.tcl``).
The detailed route and the later stages were not run. The reference is run r13, whose flow up to the global route
is the same but for this one line.

Tool lines
----------

Placement's repair with the limit:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 3665u increases wire delays.
   [INFO RSZ-0034] Found 1209 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0037] Found 1395 long wires.
   [INFO RSZ-0039] Resized 837 instances.
   [INFO RSZ-0038] Inserted 2361 buffers in 2269 nets.

The global route stage's antenna repair (30% ratio margin, five rounds):

.. code-block:: text

   [INFO GRT-0012] Found 938 antenna violations.
   [INFO GRT-0302] Inserted 502 jumpers for 483 nets.
   [INFO GRT-0012] Found 464 antenna violations.
   [INFO GRT-0015] Inserted 1317 diodes.
   ...
   [INFO GRT-0015] Inserted 258 diodes.
   [INFO GRT-0015] Inserted 119 diodes.
   [INFO GRT-0015] Inserted 45 diodes.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 22 diodes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure at the global route stage
     - r13
     - r16 (limit of 400 um)
   * - nets over the rule, first round (30% margin)
     - 1,013
     - 938
   * - jumpers, first round
     - 546 on 524 nets
     - 502 on 483 nets
   * - diodes over five rounds
     - 2,387
     - 1,761 (1,317, 258, 119, 45, 22)
   * - overflow after the first global route
     - 0
     - 0
   * - core_clk setup before and after the route stage's repair (ns)
     - -1.013 and -0.417 (70 endpoints)
     - -1.361 and -0.432 (60 endpoints, TNS -9.470)
   * - hold at ff_n40C_1v95 after the stage (ns)
     - not compared
     - +0.086 (core_clk)
   * - first global route's wire length
     - not kept
     - 5,378,846 um (met1 34%, met2 25%, met3 18%, met4 6% of capacity used)

Judgement
---------

The trial was set to be taken into the flow only if the first round fell by 30% or more. It fell by 7% (1,013 to
938), and the diodes by 26% (2,387 to 1,761), for 2,361 more buffers at placement and a worse setup figure before
the route stage's repair (-1.361 ns against -1.013). The limit splits the longest nets, but the pieces it leaves
can still break the rule: a buffer input joined by met3 that is not yet connected to its driver allows about 62 um
of it, so a 400 um piece breaks it as a 465 um net does. Length alone is not the cause; the layers that join a
long net's pins, and in what order, are. The change
is not taken into the flow; ``flow/place.tcl`` is unchanged. The antenna check passes at sign-off on every run
since r11 with the diodes, so this stays an open improvement, not a miss.

Not done: a check of which of the 938 nets are new and which went, a trial of a shorter limit, and the layer
assignment of long nets that the r11 record also names. The detailed route was not run, so the diodes' effect on
routing and the final antenna count of this trial are not known.
