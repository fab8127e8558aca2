# Herat-SAR

Herat-SAR is the RapidIO Type 9 data-streaming segmentation and reassembly engine of the payload's baseband
endpoint. It reassembles segments from a x4 Serial RapidIO link layer into PDUs of up to 4 KB for the demodulator
DSP, and cuts the DSP's PDUs into segments that a deficit round robin scheduler with a token bucket on each class
sends back to the link. It is one flat block in sky130hd at 75 MHz with ten SRAM macros and four asynchronous
clocks plus scan. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), [doc/integration.rst](doc/integration.rst) covers placing the block in
the chip, and [doc/skew_schedule.rst](doc/skew_schedule.rst) gives the clock offsets and balancing.

![Routed design, run r11](runs/r11_layout.png)

**Status: not signed off.** Run r11 (flow of commit 3df9229 from the clock tree on, sign-off run at commit
488ca90, the frozen RTL) meets setup and hold at sign-off in both modes at all three corners: worst setup +0.051 ns
(func, ss) and worst hold +0.025 ns (func and shift, ff). Its `make signoff` run: SIGNOFF FAIL, 25 checks passed, DRC and LVS among them; slack failed only on the pending list's r10 row, which nothing failed under any more; mutants, clocks and electrical open. Still open:
slew and capacitance, clock-pin slew and the port-register window of `core_clk`, mutants, and the project's
`core_clk` skew, insertion-delay and `reg_clk` skew targets and idle power. Run r10 (commit 33929cb), the run before, missed setup
by 0.442 ns and hold in shift mode by up to 0.514 ns, with its clock targets nearer: r11 delays the captures of the
`dsp_in_class` inputs and splits far-spread clock nets, which closes timing and widens the clock. Each figure
names the run in [runs/](runs/README.rst) that made it.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| throughput, 256-byte segment at the link | 34 cycles | 34 | bench `+test=workload` |
| latency, last beat to first DSP beat | 13 core cycles | 11 | bench `+test=latency` |
| cells (planned 37,000, `NUM_CLASSES` 4 to 12) | 74,000 at most | 51,067 synthesized, frozen netlist; 70,893 kit cells and 10 SRAMs in the final netlist with tree, repair and diodes | r08, r11 |
| outline from 45% starting utilization, frozen netlist | 1.5:1 at most | core 3211.26 x 2143.36 um, 1.498 | r08 |
| setup, routed, sign-off extraction | WNS 0 | met in both modes at every corner; worst +0.051 ns (func, ss); r10 missed by 0.442 ns | r11 |
| hold, routed, sign-off extraction | 0 | met in both modes at every corner, output hold too; worst +0.025 ns (func and shift, ff); r10 missed by 0.514 ns in shift mode | r11 |
| skew within a domain, aside from offsets | 0.7 ns | project clock check on the extracted layout at ss: core_clk 1.335 ns and reg_clk 0.722 ns (misses), rx_clk 0.368, tx_clk 0.501; r10: 1.050, 0.454, 0.369, 0.199 | r11 |
| core_clk insertion delay | 4.0 ns | 4.727 ns by the project clock check (no derate), at a delayed input capture, mean 4.238 ns; r10: 4.491 ns | r11 |
| scheduled offsets | 1.5 ns each | `rbuf` port 1 clocks planned -1.0 ns, measured -1.117 to -1.151 ns | r11 |
| hold buffers | under 8% of cell area | 476 buffers, 4,750 um2, 0.71% of 670,539 um2 | r11 |
| idle standard-cell power | 15% of full load | 24.8% (12.394 mW against 50.053 mW, workload windows, final netlist at tt): miss | r11 |
| static IR drop per rail | 3% | 0.50% VDD, 0.50% VSS | r11 |
| signals on met1 to met4, met5 for power | met4 top | routed on met1 to met4, 4.06 m of wire, no router violation | r11 |
| coverage, lines and branches | 90% each | 99.1% and 97.3% | frozen RTL |
| mutants | 26 of 30, 14 of 20 | 25 of 30, 17 of 20 | r11 sign-off run |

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
chains, the project's own checks with their bad inputs, and CI. Setup and hold meet at sign-off in both modes at
every corner (run r11). In the r11 sign-off run (`make signoff SIGNOFF_ARGS=--record`, commit 488ca90):
lock, design, size, bench, coverage, structure, equiv, crossings, antenna, gatesim, grid, parasitics, corners, placement, macros, power, constrained, exceptions, sdc, routing, ir, rtl, lvs, drc and goals pass, and the run's figures are in `runs/signoff.csv` (written by `signoff run --record`), which the record check compares later runs to. The project's own checks on r11: all eight scan chains flush in the shift simulation, no control
output is unknown after reset, hold buffers are 0.71% of the cell area, the outline and the feed points pass, and
the six scheduled offsets are within 1.5 ns.

Open, each listed with its figure in [signoff/pending](signoff/pending):

* Slew and capacitance (r11): 337 pins over the 0.5 ns slew limit at ss, worst 0.991 ns at the inputs of
  `core_clk_ungated` leaf buffers, and 4 SRAM read-data outputs of `stg_hi` over the SRAM Liberty's 27.56 fF
  (worst 62.0 fF). r10 had 409 and 4.
* Clocks in sign-off (r11): 498 of 8,705 clock pins over 150 ps of slew at tt, worst 298 ps at
  `u_reg_port.reg_rdata[9]` (r10: 168 pins, worst 545 ps); and in func mode 19 of 520 `core_clk` port registers
  more than 0.5 ns from the mean, worst `u_rx_core.u_dsp_out.flight_bank[1]` 0.632 ns early. r10's shift-mode
  port-skew item (22 registers, 1.263 ns) passes in r11.
* Clock targets by the project's check on the extracted layout (r11): `core_clk` skew 1.335 ns against 0.7,
  insertion delay 4.727 ns against 4.0, and `reg_clk` skew 0.722 ns. The input-capture delays that close the
  `dsp_in_class` paths put the latest `core_clk` sinks 0.3 ns after the mean, and they are not scheduled offsets,
  which the specification keeps for SRAM and loop paths. The scheduled `rbuf` offsets pass.
* Idle power: 24.8% of full load against 15% on the final netlist (r11; r10 25.2%). Without the tree the
  synthesized netlist of r05 read 5.8%; in the idle window the clock network takes 5.3 mW and the registers
  7.1 mW. The ungated part of `core_clk` and the link and register clocks, which have no root gate, keep toggling
  then, but how much of the figure each takes is not measured.
* Mutants: 25 of 30 caught against 26. The five survivors change no port, and the command's proof of that does not
  finish at this size.
* The engineering change stage (`make eco`, `flow/eco.tcl`): its edits on the extracted route run, but its route of
  the changed nets stops on registers' reset pins without an access point (DRT-1231) in every pass tried, so finish
  reads the detailed route. The cause inside the router is not found.
* The global route of r11 found 1,062 nets over the antenna rule where r10's found two, and took 2,691 diodes and
  507 jumpers; the detailed route then ended with no antenna violation. The cause of the rise is not analysed.
* The receive reset's flush race is fixed but no committed test varies synchronizer latency to show it.
