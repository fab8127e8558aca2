# Herat-SAR

Herat-SAR is the RapidIO Type 9 data-streaming segmentation and reassembly engine of the payload's baseband
endpoint. It reassembles segments from a x4 Serial RapidIO link layer into PDUs of up to 4 KB for the demodulator
DSP, and cuts the DSP's PDUs into segments that a deficit round robin scheduler with a token bucket on each class
sends back to the link. It is one flat block in sky130hd at 75 MHz with ten SRAM macros and four asynchronous
clocks plus scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) covers placing the block in
the chip, and [doc/skew_schedule.rst](doc/skew_schedule.rst) gives the clock offsets and balancing.

![Routed design, run r12](runs/r12_layout.png)

**Status: not signed off.** Release 1.0's sign-off run (`make signoff` from a clean checkout at commit 5f409e8, on
run r12, whose flow is that of commit eb52910 and whose RTL is that of commit 7ec1910) ends SIGNOFF FAIL. Setup
and hold meet in both modes at all three corners, and DRC, LVS, IR drop, equivalence, gate-level simulation,
mutants and the bench pass. It fails on a stale crossing entry and on tap distance at the DSP port registers, both
fixed in the repository after the run, and leaves slew and clock items open. The project's clock check misses the
`core_clk` skew and insertion targets. Each figure names the run in [runs/](runs/README.rst) that made it, and
*Run r12: closure on the changed RTL* gives the record.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| throughput, 256-byte segment at the link | 34 cycles | 34 | bench `+test=workload`, 5f409e8 |
| latency, last beat to first DSP beat | 13 core cycles | 11 | bench `+test=latency`, 5f409e8 |
| cells (planned 37,000, `NUM_CLASSES` 4 to 12) | 74,000 at most | 55,924 synthesized | r12, eb52910 |
| outline from 45% starting utilization, frozen netlist | 1.5:1 at most | core 3211.26 x 2143.36 um, 1.498 (frozen at r08); 45.5% with r12's netlist | r12, eb52910 |
| setup, routed, sign-off extraction | WNS 0 | met in both modes at every corner; worst +0.417 ns (func, ss, a `ctx_lo` write) | r12 sign-off, 5f409e8 |
| hold, routed, sign-off extraction | 0 | met in both modes at every corner; worst +0.031 ns (shift, ff), +0.061 ns (func, ff) | r12 sign-off, 5f409e8 |
| skew within a domain, aside from offsets | 0.7 ns | project clock check at ss: `core_clk` 1.155 ns (miss), `reg_clk` 0.178, `rx_clk` 0.474, `tx_clk` 0.195; r11: 1.335, 0.722, 0.368, 0.501 | r12, 5f409e8 |
| `core_clk` insertion delay | 4.0 ns | 4.052 ns (miss, by the project check), mean 3.356 ns; r11: 4.727 ns | r12, 5f409e8 |
| scheduled offsets | 1.5 ns each | `rbuf` port 1 clocks planned -1.0 ns, measured -0.914 to -1.134 ns | r12, 5f409e8 |
| hold buffers | under 8% of cell area | 457 buffers, 4,574 um2, 0.64% of 715,676 um2 | r12, 5f409e8 |
| idle standard-cell power | 15% of full load | 5.6% (2.766 mW against 49.095 mW, workload windows, final netlist at tt); r11: 24.8% | r12, 5f409e8 |
| static IR drop per rail | 3% | 0.49% on VDD (8.79 mV), 0.48% on VSS (8.71 mV) | r12 sign-off, 5f409e8 |
| signals on met1 to met4, met5 for power | met4 top | routed on met1 to met4, 4.20 m of wire, no router violation | r12, eb52910 |
| coverage, lines and branches | 90% each | 99.0% and 96.9% | bench, 02de058 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | r12 sign-off, 5f409e8 |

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
| `make eco` | the engineering change stage on the extracted detailed route, alone: it is not in the chain to finish (see Closed and open) |
| `make finish views` | fill, final database, netlists with and without supply pins, LEF, GDS and picture; SPEF, SDC and Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, one corner a session (`make -j3 views` runs the three side by side); the hold-buffer report by clock and mode |
| `make views-check` | reads every view back and compares its timing with the sign-off run's |
| `make signoff` | all of the above from the committed files, then the whole `signoff run` and the project's own checks side by side; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make -f flow/checks.mk checks` | the project's own checks on the final database (scan shift simulation, four-state simulation, clock tree, hold buffers, idle power, outline, power feed points) |
| `make -f flow/checks.mk checks-selftest` | shows every own check failing on its bad input |
| `make -f flow/checks.mk powerup` | 200 random power-up draws of the flush handshakes |
| `make -f flow/checks.mk powerup-overlap` | power-up draws at the minimum reset overlap of 80 ns, the core released first and last |
| `make -f flow/checks.mk powerup-stuck` | each clock-crossing FIFO loaded stuck, with `rst_core_n` asserted just after the link reset ends, so that only the core side's clear can end the wait |
| `make proofs` | Yosys proofs that chosen mutants change no output |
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

The bench's synchronizer jitter (`tb/sync_jitter.sv`, simulation only) was added for the second review's case 3.

## Closed and open

Closed: the specification, interface, integration and review documents, the reference model and the two Murphi
models, the RTL, the testbench (twelve runs passing, coverage 99.0% of lines and 96.9% of branches), the
constraints for both modes, the flow from synthesis to GDS and the hand-off views, the floorplan on the frozen
outline, the scan chains, the project's own checks with their bad inputs, and CI. On run r12 setup and hold meet at
sign-off in both modes at every corner, and lock, design, size, bench, coverage, structure, equiv, antenna,
gatesim, grid, mutants, parasitics, slack, corners, macros, power, constrained, exceptions, sdc, ir, routing, lvs
and rtl pass in the release run. The project's checks on r12: all eight scan chains flush, no control output is
unknown after reset, hold buffers are 0.64% of the cell area, idle power is 5.6% of full load, the outline and the
feed points pass, the six scheduled offsets are within 1.5 ns, and the mutant proofs hold. Since r11 the
`reg_clk` skew (0.178 ns), idle power (5.6%), SRAM output capacitance (no miss) and mutants (26 of 30) are met.

Open, each in [signoff/pending](signoff/pending) with its figure, or named here:

* Crossings and placement (release run, FAIL): the crossing entry for the FIFOs' `read_pointer[3]` no longer
  matched anything after the flush rewrite, and 29 DSP port registers stood up to 20.47 um from a tap (15 um
  allowed), because the placement fixed them before the taps went in. Both are fixed in the repository after the
  run (commits 8d2af89 and 3e18673) and take effect in the next run; neither fix has been through a layout run.
* Record (release run, FAIL): the run's figures are compared with r11's in `runs/signoff.csv`, and the bench's
  windows, cell count, area and setup slack moved with the RTL changes. They have not been recorded again.
* `core_clk` skew 1.155 ns against 0.7 and insertion delay 4.052 ns against 4.0, by the project's check on r12's
  extracted layout. The 890 registers that `cg_buf`'s drive buffer reaches directly arrive 0.3 ns later than the
  tree stage estimated, and the DSP port registers' regions arrive early. The tree is balanced on estimated wires,
  and the stage that balances again on the extracted route is not in the chain.
* Clocks in sign-off: 151 of 9,533 clock pins over 150 ps of slew at tt (worst 324 ps at `u_reg_port.reg_rdata[28]`;
  r11: 498 pins), 2 of 189 `core_clk` port registers more than 0.5 ns from the mean (r11: 19 of 520), and in shift
  mode 30 of 357 port registers more than 1.2 ns from the mean (1.246 ns; r11 passed).
* Slew: 254 pins over 0.5 ns at ss (r11: 337), worst 1.339 ns on the SRAM clock pin buffers that one `clkbuf_16`
  beside `cg_buf` drives across the die.
* The engineering change stage (`make eco`) is not in the chain to GDS: its route of the changed nets stopped on
  registers' reset pins without an access point (DRT-1231) in runs r09 and r10, and its clock tuning was written
  for r11's tree. Its rework for r12's tree and the router stop is not landed.
* A torn FIFO entry or register read at an asynchronous reset assertion is possible (fourth review, case 7). It
  needs an RTL change. The power-up hang of the flush handshakes (case 1) is fixed in the RTL, and
  `make -f flow/checks.mk powerup` passes 200 of 200 draws; no layout has that RTL yet.
* The bench's jitter moves every bit of a pointer alike, so a pointer jump that crosses bit by bit is not simulated,
  and three scratch mutations of the flush terms were caught by no run.

## Release 1.0

Release 1.0's sign-off run is `make -j3 signoff THREADS=10` from a clean checkout of commit 5f409e8, on run r12's
layout (*Run r12: closure on the changed RTL*, section Sign-off). Its verdict is SIGNOFF FAIL (25 checks passed; crossings, placement and record failed; clocks and electrical open): **the design is
not signed off**. Because items are open, `signoff run --release` was not run. The annotated tag `v1.0` marks
commit 5f409e8 and says the same. The views (GDS, netlists with and without supply pins, LEF, Liberty, SPEF and SDC
at three corners, and the hold-buffer report) build from that commit with `make views` and are not committed; their
read-back passes, with the netlist, SPEF and SDC giving sign-off's worst slack within 0.005 ns.
