# Herat-SAR

Herat-SAR is the RapidIO Type 9 data-streaming segmentation and reassembly engine of the payload's baseband
endpoint. It reassembles segments from a x4 Serial RapidIO link layer into PDUs of up to 4 KB for the demodulator
DSP, and cuts the DSP's PDUs into segments that a deficit round robin scheduler with a token bucket on each class
sends back to the link. It is one flat block in sky130hd at 75 MHz with ten SRAM macros and four asynchronous
clocks plus scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) covers placing the block in
the chip, and [doc/skew_schedule.rst](doc/skew_schedule.rst) gives the clock offsets and balancing.

![Routed design, run r26](runs/r26_layout.png)

**Status: run r26 (release 1.5) ends SIGNOFF OPEN; it is not signed off.** `make -j3 signoff THREADS=8
"SIGNOFF_ARGS=--record -v"` from a clean checkout of commit eaa3aac next to the locked limits, on run r26's stage
databases, passes 28 checks; the mutant check is open as a `tool:` row of [signoff/pending](signoff/pending)
(sign-off's proof of a mutant runs under a fixed 20 s CPU limit and decides none; `make proofs` proves five of the
six survivors equivalent). Every project check passes and the views read back within 0.005 ns of sign-off. Run r26
lays out the main line's RTL, which now carries the reset assertion change of `eco/` (the fourth review's case 7)
and five receive and transmit fault mends, in one run from synthesis, with a clock slew mend stage on the routed
database (*Run r26: the fault mends and the reset assertion change in a new layout*). The last signed-off layout
is run r23 (release 1.3), whose RTL has neither the change nor the mends.

The figures in this README are run r26's, from commit eaa3aac, unless another run is named.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| throughput, 256-byte segment at the link | 34 cycles | 34 | bench `+test=workload`, r26 sign-off, eaa3aac |
| latency, last beat to first DSP beat | 13 core cycles | 11 | bench `+test=latency`, r26 sign-off, eaa3aac |
| cells (planned 37,000, `NUM_CLASSES` 4 to 12) | 74,000 at most | 55,916 synthesized; 52,537 by sign-off's count, buffers and ties aside | r26, eaa3aac |
| outline from 45% starting utilization, frozen netlist | 1.5:1 at most | core 3211.26 x 2143.36 um, 1.498 (frozen at r08); 45.5% with r26's netlist | r26, eaa3aac |
| setup, routed, sign-off extraction | WNS 0 | met in both modes at every corner; worst +0.345 ns (func, ss); r23: +0.134 ns | r26 sign-off, eaa3aac |
| hold, routed, sign-off extraction | 0 | met in both modes at every corner; worst +0.065 ns (ff); r23: +0.057 ns | r26 sign-off, eaa3aac |
| skew within a domain, aside from offsets | 0.7 ns | project clock check at ss: `core_clk` 0.657 ns, `reg_clk` 0.655, `rx_clk` 0.597, `tx_clk` 0.415; r23: 0.525, 0.542, 0.575, 0.435 | r26, eaa3aac |
| `core_clk` insertion delay | 4.0 ns | 3.999 ns at register `u_rx_core.u_dsp_out.issued[4]`, mean 3.593 ns; r23: 3.933 ns | r26, eaa3aac |
| scheduled offsets | 1.5 ns each | `rbuf` port 1 clocks planned -1.0 ns, measured -0.648 to -1.265 ns; `ctx` port 0 clocks planned +0.2 ns, measured +0.181 and +0.149 ns; each timed with and without in *Herat-SAR skew schedule* | r26, eaa3aac |
| hold buffers | under 8% of cell area | 399 buffers, 3,989 um2, 0.55% of 721,189 um2 | r26, eaa3aac |
| idle standard-cell power | 15% of full load | 6.3% (3.246 mW against 51.599 mW, workload windows, final netlist at tt) | r26, eaa3aac |
| static IR drop per rail | 3% | 0.53% on VDD (9.52 mV), 0.52% on VSS (9.43 mV) | r26 sign-off, eaa3aac |
| slew, capacitance and fanout | kit and SDC limits | no pin over at any corner in either mode; worst signal pin 0.484 ns at an SRAM address pin (ss); clock pins 129.3 ps at tt against 150 | r26 sign-off, eaa3aac |
| signals on met1 to met4, met5 for power | met4 top | routed on met1 to met4, no router violation, no DRC or LVS error | r26 sign-off, eaa3aac |
| coverage, lines and branches | 90% each | 99.0% and 97.0% | r26 sign-off, eaa3aac |
| mutants | 26 of 30, 14 of 20 | **24 of 30** (open, `tool:` row; survivors 3, 8, 11, 15 and 19 proved equivalent by `make proofs`, 4 a power-up state no port test reaches), 14 of 20 | r26 sign-off, eaa3aac |

Every SRAM figure rests on the kit's typical-only SRAM model and is an estimate.

## Using the repository

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
sign-off command `signoff`, which the project needs and whose verdict SIGNOFF PASS alone counts as signed off.
Rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage through `signoff`, mutants beside the flow through global placement (without its timing-driven pass), `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench's twelve runs (the resets run twice, once with synchronizer jitter) through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each saved under `build/herat_sar/STAGE/` |
| `make route` | scan chains, clock tree, global and detailed routing |
| `make eco` | the engineering change stage on the extracted detailed route: the `rx_clk` port subtree brought to its domain's mean, repeaters on slow nets, `core_clk` balanced on the extraction, slew, capacitance, setup and hold repaired in both modes, and the changed nets routed again, in up to three rounds, each in an `openroad` session of its own from the database that the round before wrote (kept as `round<N>_input.odb`; `ECO_ROUND=N` starts one round alone); the third splits slow clock nets with a copy of their buffer instead of adding a level, repairs setup with a 0.05 ns margin, sheds delay buffers ahead of late unscheduled clock pins and leaves the balance alone; `make finish` runs it first |
| `make finish views` | fill, final database, netlists with and without supply pins, LEF, GDS and picture; SPEF, SDC and Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one corner a session (`make -j3 views` runs the three side by side); the hold-buffer report by clock and mode |
| `make views-check` | reads every view back and compares its timing with the sign-off run's |
| `make signoff` | all of the above from the committed files, then the whole `signoff run` and the project's own checks side by side, and the views' read-back; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make skew-offsets` | each scheduled offset timed on the final layout with its pins and with them moved to the mean of the other `core_clk` pins: setup at ss, hold at ff, one corner a session |
| `make -f flow/checks.mk checks` | the project's own checks on the final database (scan shift simulation, four-state simulation, clock tree, hold buffers, idle power, outline, power feed points) |
| `make -f flow/checks.mk checks-selftest` | shows every own check failing on its bad input |
| `make -f flow/checks.mk powerup` | 200 random power-up draws of the flush handshakes |
| `make -f flow/checks.mk powerup-overlap` | power-up draws at the minimum reset overlap of 80 ns, the core released first and last |
| `make -f flow/checks.mk powerup-stuck` | each clock-crossing FIFO loaded stuck, with `rst_core_n` asserted just after the link reset ends, so that only the core side's clear can end the wait |
| `make proofs` | Yosys proofs that chosen mutants change no output (`make proofs-selftest` shows each miter finding a mutant that does) |
| `make fault-mends` | the bench on the RTL with each receive and transmit fault mend taken out, and on the RTL from before the mends, each of which must fail in the run that holds its test (outside CI, a few minutes); `make fault-mends-selftest` shows it reporting a copy that changes no logic |
| `make tree-table` | the `core_clk` path of each root gate's latest and earliest register on the final layout at ss, stage by stage, with each net's length and layers |
| `make eco-reset-test` | the torn-word test of the reset assertion change (`eco/`) on the RTL from before the change and on the change's first version, which must fail, and on `rtl/`, which must pass |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `python3 model/test_model.py` | the reference model's self-test |

A stage is rebuilt when the content of its inputs changes. `build/` can be a link to a cache folder.

## RTL freeze

RTL freeze was declared on the RTL of commit ee475dc. From then on CI runs coverage beside the bench, and the
outline is derived from the frozen netlist (run r08) and held in the floorplan script, so that a later RTL change
cannot move it. Each later RTL change has a reason from a report, a review or a failing test:

| commit | change | reason |
|---|---|---|
| bd0f95b | a register at every DSP port (`dsp_out` ready latency of two cycles, a two-entry skid buffer on `dsp_in`) | r10 missed setup on the `dsp_in_class` paths by 0.442 ns, and r11 closed them only by delaying their capture registers, which made them the latest `core_clk` sinks |
| bd0f95b | root gates for the counters (`cg_count`), the transmit FIFO's storage (`cg_tx_fifo`) and the receive FIFO's storage (`cg_rx_fifo`) | r11's idle power was 24.8% of full load; *Run r11: idle power by clock group* found the ungated FIFO storage and counters the largest groups |
| bd0f95b | a 16-entry transmit FIFO that starts a segment with five beats across | the bench's jitter run paused segments at the link with the 8-entry FIFO |
| 761fd20 | a start sent under a class bit of 1 is always taken (bucket debt up to one MTU, a third queue entry), the FIFO flush holds until both pointers read zero, the register flush acknowledge lasts until both toggles are zero | the third review, cases 4, 6 and 7 (doc/design_review.rst) |
| 0c68b0f | the flush handshake rewritten: each side clears its pointer while the far side is in flush; a stale acknowledge toggle cannot end the register flush; a beat held over a core reset is dropped uncounted | cases worked through the flush after the third review's fix (doc/design_review.rst, Fourth review) |
| 7ec1910 | the token buckets charge before the refund and add the refund last, and the refund is formed from registers and the beat's size | a trial layout of the r12 netlist missed setup by 0.79 ns after the tree on the DSP start to bucket path; Yosys proves both modules unchanged |
| 6c1a214 | each flush acknowledge is held at 0 while both sides of its crossing are in reset, seen through a synchronizer of the far reset | the fourth review's case 1: `make -f flow/checks.mk powerup` found 10 of 200 random power-up states that never finish a flush |
| 1a0de6c | the reset assertion change of `eco/reset_assert.patch` applied to `rtl/` | the fourth review's case 7, laid out in a new run instead of a functional change |
| 92c63da | a 13-bit time base with the age held at 4096, the scanner's skip of a context whose restore follows it, `header_issued` not set by a header beat 1 with eop, the DISCARD time at a failed last beat, `TX_BAD` for a first beat with sop after a core reset | five faults found at the ports, each with a bench test that fails without its mend (`make fault-mends`) |

The bench's synchronizer jitter (`tb/sync_jitter.sv`, simulation only) was added for the second review's case 3.

## Closed and open

Closed: the specification, interface, integration and review documents, the reference model and the two Murphi
models, the RTL with the reset assertion change and the five fault mends, the testbench (twelve runs passing,
coverage 99.0% of lines and 97.0% of branches), the constraints for both modes, the flow from synthesis to GDS with
the engineering change stage, the clock slew mend stage and the hand-off views, the floorplan on the frozen
outline, the scan chains, the project's own checks with their bad inputs, and CI. On run r26 every sign-off check
but mutants passes, and so does every project check: all eight scan chains flush, the four-state simulation leaves
no control output unknown, the views read back, hold buffers are 0.55% of the cell area, idle power is 6.3%, the
outline and the feed points pass, the eight scheduled offsets are within 1.5 ns, and skew and insertion delay pass
in every domain. Each fault mend has a bench test that fails without it (`make fault-mends`), the torn-word test
passes on `rtl/` and fails on the RTL from before the change (`make eco-reset-test`), and the power-up tests
(`powerup`, `powerup-overlap`, `powerup-stuck`) pass on this RTL. Each scheduled offset's worst slack with and
without it on run r26 is in *Herat-SAR skew schedule*, Run r26.

Open or not done:

* **Mutants, 24 of 30 against 26** (`tool:` row in [signoff/pending](signoff/pending)). Sign-off's proof of a
  mutant runs under `prlimit --cpu=20` whatever `patience` is, although its help says that patience multiplies
  every tool's time-out. Tried again with signoff 1.6d on this RTL: no survivor was decided, survivor 8 included,
  which `make proofs` proves in 0.4 s. `make proofs` stands in and proves survivors 3, 8, 11, 15 and 19
  equivalent. Survivor 4, in the power-up clear, differs only from a power-up state that the power-up sequence
  excludes (design review, Fifth review), and no test at the ports can see it.
* `core_clk` insertion delay meets its 4.0 ns by 1 ps, and `reg_clk` skew is 0.655 ns against 0.7 after the clock
  slew mend delayed two `reg_rdata` registers. Against run r23, insertion grew by 0.066 ns and `core_clk` skew by
  0.132 ns.
* The `rbuf` port 1 offset no longer helps setup on run r26: its paths have +0.346 ns with it and +1.536 ns
  without it at ss (*Herat-SAR skew schedule*, Run r26). It was not changed.
* The clock slew mend stage leaves its two pins at 0.213 ns at ss, over its own 0.19 ns trigger though within
  sign-off's tt limit (129.3 ps against 150), and why the change stage's third round did not mend them was not
  traced.
* The project's clock check, when no slow-corner SPEF lies beside the database, extracts on its own, and on run
  r26's final database read 2.988 ns of `core_clk` insertion where the SPEF gives 3.999 ns. `make signoff` runs
  it after the views, which write the SPEF; the gap was not investigated.
* The engineering change stage (`make eco`) times each net that it edits without wire: a net estimated alone
  after the extraction is read loses its parasitics and gets none. Reading the extraction over a placement
  estimate of every net stopped the second round on EST-0104, so the fault is open.
* Antennas: the global route's first round finds about 1,000 nets over the rule, mended by jumpers and diodes
  (*Run r11: antennas, layer use and congestion on the global route*); no layer change has been tried.
* The bench's jitter moves every bit of a pointer alike, so a pointer jump that crosses bit by bit is not
  simulated, and three scratch mutations of the flush terms were caught by no run. The coverage of the bench's
  chain joins on every cell of the receive buffer rests on the order in which two releases in one cycle return to
  the free list, which the specification leaves free; no coverage point checks it.
* The functional change stage of releases 1.2 and 1.4 (`flow/functional_eco.mk`, `flow/functional_eco*.tcl`,
  `signoff/herat_sar_eco.toml`) stays in the tree outside the build and CI, since the main line's RTL now carries
  the change; it runs at commit 3c66ea2, where its configuration ends SIGNOFF OPEN on its own goals (156 cells
  added against 80, 494 nets routed again against 300) and its mutant figure.
* Every SRAM figure rests on the kit's typical-only SRAM model and is an estimate.

## Release 1.0

Release 1.0's sign-off run is `make -j3 signoff THREADS=10` from a clean checkout of commit 5f409e8, on run r12's
layout (*Run r12: closure on the changed RTL*, section Sign-off). Its verdict is SIGNOFF FAIL (25 checks passed; crossings, placement and record failed; clocks and electrical open): **the design is
not signed off**. Because items are open, `signoff run --release` was not run. The annotated tag `v1.0` marks
commit 5f409e8 and says the same. The views (GDS, netlists with and without supply pins, LEF, Liberty, SPEF and SDC
at three corners, and the hold-buffer report) build from that commit with `make views` and are not committed; their
read-back passes, with the netlist, SPEF and SDC giving sign-off's worst slack within 0.005 ns.

## Release 1.1

Release 1.1 is run r18's layout, cut from the branch `release-1.1`, which starts at commit b1c7c88 (r18's flow)
and adds the pending list, records and documents of r18, the reset assertion change in `eco/` and its functional
change stage, without changing a flow script or stage input. Its sign-off run is `make -j3 signoff THREADS=8
"SIGNOFF_ARGS=--record -v"` from a clean checkout of that branch's commit 4264db2 next to the locked limits, with
r18's stage databases: SIGNOFF OPEN (28 checks passed, electrical open on one pin at 0.511 ns), and the project's
clock check fails `core_clk` insertion delay (4.094 ns). **The design is not signed off**, so `signoff run
--release` was not run. The annotated tag `v1.1` marks commit 493ce11 on that branch, and the views read back
within 0.005 ns of sign-off. Runs r20 to r22, of the main line's flow, ended worse than r18 after the engineering
change stage and were not taken to sign-off.

## Release 1.2

Release 1.2 (tag `v1.2`, commit 23d2199 on the branch `release-1.1`) is release 1.1's layout with the reset
assertion change of `eco/` laid out as a functional change, with its own configuration
`signoff/herat_sar_eco.toml`. That configuration ends SIGNOFF OPEN (27 checks passed; open: mutants, with a new
survivor that no bench run reaches; electrical, release 1.1's slow pin; and goals, 151 cells added and 497 nets
routed again against the change's own bounds of 80 and 300). Setup (+0.051 ns) and hold (+0.046 ns) meet, no
changed net misses slew, and the change's views read back within 0.005 ns. **The design is not signed off.** The
branch's README and its record *Release 1.2: the reset assertion change on release 1.1's layout* give the details.

Release 1.2.1 (tag `v1.2.1` on the same branch) makes the change again with release 1.1's slow pin mended by a
`buf_12` halfway round `rbuf_b2_lo`, and its changed nets repaired to 20% under the slew limit. One `make signoff`
from a clean checkout of the branch's commit 1b10b6d ran both configurations: release 1.1's ends SIGNOFF OPEN
(electrical), and the change's SIGNOFF OPEN with 28 checks passed and no slew miss (open: mutants at 25 of 30,
whose new survivor `make proofs` proves equivalent, and goals at 167 cells added and 519 nets routed again).
Setup (+0.053 ns) and hold (+0.045 ns) meet. **It is not signed off**, and the project's clock check misses
`core_clk` insertion delay on release 1.1's tree (4.097 ns). The branch's record *Release 1.2.1: the reset
assertion change with release 1.1's slow pin mended* gives the details.

## Release 1.3

Release 1.3 is run r23's layout on the main line, and the first release that is signed off. Its sign-off run is
`make -j3 signoff THREADS=8 "SIGNOFF_ARGS=--record -v"` from a clean checkout of commit db81e70 next to the locked
limits, with run r23's stage databases: SIGNOFF PASS (29 checks passed), every project check passes, and the views
read back within 0.005 ns of sign-off. The release bars, `signoff run signoff/herat_sar.toml --release -j 8` from a clean checkout of commit
1783ce5 on the same databases, end SIGNOFF PASS (30 checks passed, the record check among them). The annotated tag
`v1.3` marks commit 1783ce5. The views (GDS, netlists with and without supply pins, LEF,
Liberty, SPEF and SDC at three corners, and the hold-buffer report) build from that commit with `make views` and
are not committed. The integration notes and the skew schedule give run r23's figures. The fourth review's case 7
is a known limitation of this release, as of release 1.1.

## Release 1.4

Release 1.4 is run r24: run r23's final layout, the signed-off layout of release 1.3, with the reset assertion
change of `eco/` laid out as a functional change (*Run r24: the reset assertion change on run r23's layout*). The
fourth review's case 7 is closed in it. The main line's RTL, scripts and tests stay those of release 1.3, so `make`
still rebuilds release 1.3's database. The change is a patch in `eco/`, which `make functional-eco` applies to a copy
of the RTL. It is then a script stage on the released final database: it adds and removes the cells that the patch
needs, places them beside their loads, and routes only the changed nets. Its own sign-off configuration,
`signoff/herat_sar_eco.toml`, includes the same locked limits. Its `[frozen]` table names release 1.3's database and
keeps ports, pins, pin order, outline, placement and clock tree; only the new registers and the removed gates are
excepted. Its goals are the change's own bounds.

`make -j3 signoff THREADS=8 "SIGNOFF_ARGS=--record -v"` from a clean checkout of commit 4bfa83d ran both
configurations: release 1.3's ended SIGNOFF PASS (29 passed) with every project check passing, and the change's
SIGNOFF FAIL on routing and DRC (1,224 met3 pieces under the minimum area), because the stage's mend round had
extracted its own database and so dropped the router's wire patches. Commit 5e06248 extracts in a session of its
own, and the change's half of the same command from a clean checkout of 5e06248 ended **SIGNOFF OPEN** (28 checks
passed; open: goals and mutants). Routing, DRC, LVS, equivalence to the patched RTL, gate-level simulation,
electrical, frozen, and setup and hold pass. The project's checks on the change pass, and its views read back
within 0.005 ns. **Release 1.4 is not signed off.**

| figure | release 1.3 (r23) | release 1.4 (r24) |
|---|---|---|
| setup / hold (sign-off) | +0.134 / +0.057 ns | +0.133 / +0.054 ns |
| `core_clk` insertion, skew (project check) | 3.933, 0.525 ns | 3.934, 0.525 ns |
| `rx_clk` skew | 0.575 ns | 0.586 ns |
| hold buffers, idle power | 414, 6.2% | 414, 6.2% (3.236 of 51.961 mW) |
| cells added / removed / resized in place (goal: 80 added) | | 156 / 29 / 29 |
| nets routed again, stage / sign-off (goal: 300) | | 322 / 494 |
| mutants (26 needed) | 26 of 30 | 25 of 30 |

The 156 cells are the patch's 61, 72 repair buffers, 17 drive buffers, 4 far-load buffers and 2 `buf_12` on released
wires within 1% of the slew limit. Run r25 ran both halves again on a build folder rebuilt from empty: the released half from a
clean checkout of 80113c5 (SIGNOFF PASS, 29 checks) and the change's half from a clean checkout of 9d3af5c, whose
stage only adds a report and a stop point. The change's verdict and every figure above came out the same (SIGNOFF
OPEN, 28 passed; open: goals, and mutants as a `tool:` row), and the recorded figures equal those in
`runs/signoff.csv`. Four repair trials of run r25 did not reach the goals (*Run r25: the layout rebuilt from an
empty build folder, and the change's repair*). The record is *Run r24: the reset assertion change on run r23's layout*, and the
picture `runs/r24_layout.png` shows the change's cells. The annotated tag `v1.4` marks the commit of this record.

## Release 1.5

Release 1.5 is run r26 on the main line: the RTL with the reset assertion change and the five receive and
transmit fault mends, laid out in a new run from synthesis, not as a functional change (*Run r26: the fault mends
and the reset assertion change in a new layout* gives the reason). Its sign-off run is `make -j3 signoff THREADS=8
"SIGNOFF_ARGS=--record -v"` from a clean checkout of commit eaa3aac next to the locked limits, on run r26's stage
databases: SIGNOFF OPEN (28 checks passed; open: mutants, a `tool:` row). **Release 1.5 is not signed off.** Every
project check passes and the views read back within 0.005 ns of sign-off. `runs/signoff.csv` holds its recorded
figures. The first sign-off run of r26, from a clean checkout of 8a28c2f before the clock slew mend stage, failed
on two `reg_clk` clock pins at 184.6 ps against 150 ps at tt; eaa3aac adds the stage. Because an item is open,
`signoff run --release` was not run. The annotated tag `v1.5` marks the commit of this README. The integration
notes and the skew schedule give run r26's figures.

| figure | release 1.3 (r23) | release 1.5 (r26) |
|---|---|---|
| setup / hold (sign-off) | +0.134 / +0.057 ns | +0.345 / +0.065 ns |
| `core_clk` insertion, skew (project check) | 3.933, 0.525 ns | 3.999, 0.657 ns (+0.066, +0.132) |
| `reg_clk`, `rx_clk`, `tx_clk` skew | 0.542, 0.575, 0.435 ns | 0.655, 0.597, 0.415 ns |
| hold buffers, idle power | 414, 6.2% | 399, 6.3% |
| mutants (26 needed) | 26 of 30 | 24 of 30 (`tool:` row) |
| fourth review's case 7 | known limitation | fixed in the RTL |

Runs r13, r14 and r17 are not releases. r13's sign-off run is `make -j3 signoff THREADS=12
SIGNOFF_ARGS=--record` from a clean checkout of commit 3dd5bf6. r14's is `make -j3 signoff THREADS=12
"SIGNOFF_ARGS=--record -v"` from a clean checkout of commit 159e0b4 with r14's stage databases. r17's is `make -j3
signoff THREADS=8 "SIGNOFF_ARGS=--record -v"` from a clean checkout of commit e40a4df with an empty build folder,
and r18's the same command from a checkout of commit b1c7c88 with r17's stage databases to the detailed route;
Their figures were replaced in `runs/signoff.csv` by run r23's, which the record check of later runs compares to. Their views' read-back passes, every
view within 0.005 ns of sign-off.
