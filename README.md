# Herat-SAR

Herat-SAR is the RapidIO Type 9 data-streaming segmentation and reassembly engine of the payload's baseband
endpoint. It reassembles segments from a x4 Serial RapidIO link layer into PDUs of up to 4 KB for the demodulator
DSP, and cuts the DSP's PDUs into segments that a deficit round robin scheduler with a token bucket on each class
sends back to the link. It is one flat block in sky130hd at 75 MHz with ten SRAM macros and four asynchronous
clocks plus scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) covers placing the block in
the chip, and [doc/skew_schedule.rst](doc/skew_schedule.rst) gives the clock offsets and balancing.

![Routed design, run r10](runs/r10_layout.png)

**Status: not signed off.** Run r10 rebuilt the design from the placement with the flow of commit 33929cb
(synthesis unchanged, the frozen RTL) and `make signoff` ran on it end to end, both modes at all three corners:
SIGNOFF FAIL, 24 checks passed, sdc and record failed, mutants, slack, clocks and electrical open. Every check that
reads the final netlist now runs (r09's netlist could not be read); DRC and LVS pass, and so do rtl, structure,
crossings, equiv, gatesim, power, IR drop, parasitics, constrained and exceptions. The `rbuf` reads that missed by
0.664 ns in r09 meet with the scheduled offset. Open: setup by 0.442 ns on the `dsp_in_class` inputs, hold in shift
mode by up to 0.514 ns and in func mode by 0.051 ns, slew and capacitance, clock-pin slew and one port-skew item in
shift mode, mutants, the `core_clk` skew and insertion targets and idle power. The sdc check failed on the scan
ports' missing budget entries, which commit 3df9229 adds (the sdc check alone then passed on r10); the record
check failed because no run has written `runs/signoff.csv` yet. Run r11 (commit 3df9229, moves that act on those misses before the detailed
route) was still running when this was written, and none of its figures are used here. Each figure names the run
in [runs/](runs/README.rst) that made it.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| throughput, 256-byte segment at the link | 34 cycles | 34 | bench `+test=workload` |
| latency, last beat to first DSP beat | 13 core cycles | 11 | bench `+test=latency` |
| cells (planned 37,000, `NUM_CLASSES` 4 to 12) | 74,000 at most | 51,067 synthesized, frozen netlist; 70,287 kit cells and 10 SRAMs in the final netlist with tree, repair and diodes | r08, r10 |
| outline from 45% starting utilization, frozen netlist | 1.5:1 at most | core 3211.26 x 2143.36 um, 1.498 | r08 |
| setup, routed, sign-off extraction | WNS 0 | func at ss: -0.442 ns, 17 of 17,928 endpoints, all `dsp_in_class` inputs into the segmenter; func at tt and ff, shift: met | r10 |
| hold, routed, sign-off extraction | 0 | func: -0.041 ns at tt (2), -0.051 ns at ff (3), scan inputs of `queue_head`; shift: -0.514 ns at ss (28), -0.381 ns at tt (46), -0.318 ns at ff (74), the FIFOs' handshake flops into their synchronizers and others; output hold in shift -0.048, -0.081 and -0.099 ns (7, 55 and 91 of 198 ports) | r10 |
| skew within a domain, aside from offsets | 0.7 ns | project clock check on the extracted layout at ss: core_clk 1.050 ns (miss), rx_clk 0.369, tx_clk 0.199, reg_clk 0.454 | r10 |
| core_clk insertion delay | 4.0 ns | 4.491 ns by the project clock check (no derate), mean 4.027 ns | r10 |
| scheduled offsets | 1.5 ns each | `rbuf` port 1 clocks planned -1.0 ns, measured -1.083 to -1.210 ns | r10 |
| hold buffers | under 8% of cell area | 266 buffers, 2,663 um2, 0.40% of 666,253 um2 | r10 |
| idle standard-cell power | 15% of full load | 25.2% (12.391 mW against 49.206 mW, workload windows, final netlist at tt): miss | r10 |
| static IR drop per rail | 3% | 0.50% VDD, 0.49% VSS | r10 |
| signals on met1 to met4, met5 for power | met4 top | routed on met1 to met4, 4.05 m of wire, no router violation | r10 |
| coverage, lines and branches | 90% each | 99.1% and 97.3% | frozen RTL |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | r10 sign-off run |

Every SRAM figure rests on the kit's typical-only SRAM model and is an estimate.

## Using the repository

The tools are the machine's: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, and the
sign-off command `signoff`, which the project needs and whose verdict SIGNOFF PASS alone counts as signed off.
Rumur (Debian package `rumur`) runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage through `signoff`, mutants beside the flow through global placement (without its timing-driven pass), `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench's eleven runs through `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, global and detailed placement, each saved under `build/herat_sar/STAGE/` |
| `make route` | scan chains, clock tree, global and detailed routing |
| `make eco` | the engineering change stage on the extracted detailed route, alone: it is not in the chain to finish, since its route of the changed nets stops on the router (see below) |
| `make finish views` | fill, final database, netlist, LEF, GDS and picture; SPEF, SDC and Liberty for each corner, one corner a session |
| `make signoff` | all of the above from the committed files, then the whole `signoff run` and the project's own checks side by side; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make -f flow/checks.mk checks` | the project's own checks on the final database (scan shift simulation, four-state simulation, clock tree, hold buffers, idle power, outline, power feed points) |
| `make -f flow/checks.mk checks-selftest` | shows every own check failing on its bad input |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `python3 model/test_model.py` | the reference model's self-test |

A stage is rebuilt when the content of its inputs changes. `build/` can be a link to a cache folder.

## RTL freeze

RTL freeze is declared on the RTL of commit ee475dc (the last change to `rtl/`, `tb/` and `design.json`). From
then on CI runs coverage beside the bench (99.1% of lines and 97.3% of branches against 90% each, no exclusion),
and the outline is derived from the frozen netlist (run r08). A later RTL change needs a reason from a report, a
review or a failing test, and is listed here. None has been made.

## Closed and open

Closed: the specification, interface, integration and review documents, the reference model and the two Murphi
models, the full RTL (frozen), the testbench (eleven runs passing, coverage 99.1% of lines and 97.3% of branches),
the constraints for both modes, the flow from synthesis to GDS and the hand-off views (`make views`: SPEF, SDC and
Liberty at ss_100C_1v60 and ff_n40C_1v95, one corner a session), the floorplan on the frozen outline, the scan
chains, the project's own checks with their bad inputs, and CI. In the r10 sign-off run (`make signoff`, commit
33929cb): lock, design, size, bench, coverage, structure, equiv, crossings, antenna, gatesim, placement, power,
grid, parasitics, corners, macros, routing, ir, rtl, lvs, drc, constrained, exceptions and goals pass. The project's own checks on r10:
all eight scan chains flush in the shift simulation, no control output is unknown after reset, hold buffers are
0.40% of the cell area, the outline and the feed points pass.

Open, each listed with its figure in [signoff/pending](signoff/pending):

* Setup at ss, func mode: -0.442 ns on 17 endpoints, every one a `dsp_in_class[0]` path into the segmenter's
  `pdu_beats_q`, about twenty levels of logic behind the 6.7 ns input budget. No repair at any stage closed them.
* Hold: in shift mode, where `scan_clk` clocks every domain, up to 0.514 ns on 74 flops (the FIFOs' handshake flops
  into their synchronizers and others) and 0.099 ns on 91 outputs; in func mode 0.051 ns on three scan inputs of
  `queue_head`. The r10 flow repairs hold in func mode only; commit 3df9229 repairs shift-mode hold at the global
  route (run r11, not finished here).
* Slew and capacitance: 409 pins over the 0.5 ns slew limit at ss (worst 0.968 ns, on a long net's buffer and its
  antenna diodes) and 4 SRAM read-data outputs of `stg_hi` over the SRAM Liberty's 27.56 fF (worst 99.1 fF).
* Clocks in sign-off: 168 of 8,705 clock pins over 150 ps of slew at tt (worst 545 ps at `u_reg_port.hold_data[20]`,
  on `reg_clk` and `tx_clk` leaf nets that spread over hundreds of microns), and in shift mode 22 of 686 port
  registers over 1.2 ns from `scan_clk`'s mean (worst `u_reg_port.hold_write`, 1.263 ns early). Commit 3df9229
  splits far-spread clock nets (run r11, not finished here); the shift-mode port skew has no change yet.
* The sdc check: in the r10 run the scan ports' func-mode budgets had no `[[timing.port]]` entry. Commit 3df9229
  adds them, and `signoff run --only sdc` on r10's layout with that configuration then passed (26 of 26 items).
* Clock targets by the project's check on the extracted layout: `core_clk` skew 1.050 ns against 0.7 and insertion
  delay 4.491 ns against 4.0. The scheduled `rbuf` offsets pass (-1.083 to -1.210 ns against -1.0 planned).
* Idle power: 25.2% of full load against 15% on the final netlist. Without the tree the synthesized netlist of r05
  read 5.8%; in the idle window the clock network takes 5.3 mW and the registers 7.1 mW. The ungated part of
  `core_clk` and the link and register clocks, which have no root gate, keep toggling then, but how much of the
  figure each takes is not measured.
* Mutants: 25 of 30 caught against 26. The five survivors change no port, and the command's proof of that does not
  finish at this size.
* The record check: `runs/signoff.csv`, which a run with `--record` writes, does not exist yet.
* The engineering change stage (`make eco`, `flow/eco.tcl`): its edits on the extracted route run, but its route of
  the changed nets stops on registers' reset pins without an access point (DRT-1231) in every pass tried, so finish
  reads the detailed route. The cause inside the router is not found.
* The receive reset's flush race is fixed but no committed test varies synchronizer latency to show it.
