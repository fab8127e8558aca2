r08 and r09: the frozen netlist, the balanced tree and the first route
======================================================================

r08 (commit b7dac70, with the clock-tree stage before its port-register step) is the first run on the netlist of
the frozen RTL: no leaf clock gates, 51,067 cells, and the platform's fitted wire values in every estimate. r09
(commits b7dac70 to b45272f) is the same synthesis, floorplan and placement with the whole clock-tree stage of
b7dac70 and the route stage of 517735d. Figures are the flow's, at ss_100C_1v60 with estimated parasitics unless
a line says otherwise.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r08 and r09
   * - standard cells at the floorplan, scan cells counted
     - 435,972 um2
   * - macros
     - 2,657,733 um2
   * - core
     - 3211.26 x 2143.36 um (aspect 1.498), from 45% starting utilization
   * - core_clk setup with ideal clocks after the scan stage
     - -0.063 ns on 4 endpoints

Clock tree
----------

Three trees were built on the r08 placement.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk arrivals (ns)
     - skew (ns)
   * - every net to the tree builder, drive buffers beside the mux and root gates
     - 3.97 to 4.88
     - 0.91
   * - the tree builder below the trunk only, no balancing (trial)
     - 2.40 to 4.29
     - 1.89
   * - r09: below the trunk only, then the balancing step
     - 3.756 to 4.313 after repair
     - 0.557

Left to build the trunk, the tree builder added two levels at the middle of the band (0.58 ns) and delay buffers
in every subtree. Built below the trunk only, its subtrees ended between 2.64 ns (``cg_reg``) and 4.29 ns
(``cg_buf``), with the SRAM clock pins 1 to 1.9 ns early. The balancing step of r09 added 12 delay buffers ahead
of subtrees, 89 at early leaf groups and SRAM pins, and 38 at port registers (34 in ``core_clk``, 4 in
``rx_clk``). A first version that buffered a whole leaf net, or one group of SRAM pins far apart, delayed the
latest sinks too (4.32 to 4.78 ns) and was replaced.

.. list-table::
   :header-rows: 1

   * - r09 after the tree and repair
     - figure
   * - ``core_clk`` insertion delay, latest sink
     - 4.313 ns (target 4.0)
   * - ``core_clk`` skew
     - 0.557 ns
   * - ``rx_clk``, ``tx_clk``, ``reg_clk`` skew
     - 0.416, 0.259, 0.221 ns
   * - setup, ``core_clk``
     - -0.504 ns, 16 endpoints, TNS -4.277 ns
   * - hold at ff_n40C_1v95
     - +0.093 ns (``core_clk``), all clocks met
   * - hold buffers
     - 217, 2,172 um2, 0.34% of the standard-cell area

The setup misses are the ``dsp_in_class`` input paths into the segmenter's per-class state. The input budget
counts from the mean register arrival, late, and the capturing register is clocked 0.31 ns before the mean and
then derated early, which together take about 0.55 ns of the 6.63 ns that the budget leaves. The port-register
step compares late arrivals and left these registers where they were, since their late arrival lies within 0.15
ns of the mean.

Route
-----

The first global route of r08's tree needed three rounds of twenty rip-up passes, and the incremental route after
repair stopped on GRT-0232, with the root gates, their drive buffers and the subtrees' first buffers together at
the middle of the band under double-width rules. r09 routes the clock nets without those rules. Its global route
ended with no overflow apart from two units in gcells of no capacity on the edge of ``rbuf_b1_hi``, each holding
part of a read-data pin (met1 30%, met2 24%, met3 18%, met4 6% used, 5.09 m of wire).

After the repairs at global route (setup repair held to 100 iterations a pass, hold repair with a 0.05 ns margin),
``core_clk`` setup read -0.741 ns over 25 endpoints and hold at ff +0.057 ns; the SRAM and loop paths read
``ctx`` writes -0.101 ns and ``rbuf`` reads -0.443 ns, the rest with room. Antenna repair on the global route put
in 18 diodes, after which the global route was gone (EST-0005) and every net was routed again; that route ended
with one unit of overflow in a gcell of capacity 1 beside ``stg_hi``'s read-data pins, which the global stage now
leaves to the detailed router.

The detailed route (eight threads) took 43 minutes to reach no violation: 26,312 after the first pass, 10,072,
9,265, 890, and none after the seventh stubborn-tiles pass, with 4.08 m of wire (met1 1.58 m, met2 1.26 m, met3
1.01 m, met4 0.23 m). check_antennas then found 402 nets (430 pins) over the antenna rule; which nets they are was not
reported. The stage went on to repair them with diodes and route again.

Finish and sign-off
-------------------

The finish stage filled the rows, wrote the final database, netlist, LEF and GDS (KLayout, with the cell and SRAM
layouts merged) and the picture; the views stage extracted each corner in a session of its own and wrote SPEF, SDC
and Liberty. Extracted by the flow at ss_100C_1v60 in func mode: ``core_clk`` -0.664 ns (TNS -7.219 ns over 21
endpoints), ``rx_clk`` +3.559, ``tx_clk`` +4.778, ``reg_clk`` +4.273 ns; at ff_n40C_1v95 every clock meets setup
and ``core_clk`` misses hold by 0.001 ns on one endpoint. Hold buffers: 243, 2,432 um2, 0.37% of 655,675 um2.

``make signoff`` then ran the whole sign-off command and the project's checks side by side. The figures it gave
are in the README and in ``signoff/pending``. The final netlist names each of the 177 scan-enable buffers and its
output net alike (``scan_enable_tree_L_N`` with the resizer's suffix), so every check that reads that netlist
stopped on it; the scan stage names them apart from commit 2b2bafa on.

The run left DRC and LVS unreported when it was stopped. A later sign-off run of those two checks alone
(``signoff run --only drc,lvs``) on r09's GDS and final netlist passed both: drc in 3,244 s, lvs in 1,676 s, with
the SRAM macros as black boxes and density not checked.
