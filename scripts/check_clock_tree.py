#!/usr/bin/env python3
"""Clock skew, scheduled offsets and insertion delay at the slow corner.

The skew schedule (signoff/skew_schedule.csv) has a header line and one row
for each scheduled clock pin, and lines that begin with # are comments:

    pin,offset_ns,reason
    u_rx_core.u_buf_mgr.rbuf_b0_lo.u_macro/clk1,-0.6,early read clock for the bank mux

pin is an instance/pin name as the timer gives it, where * matches any text.
offset_ns is the planned arrival against the mean of the domain's other clock
pins, negative when early. Each row must match at least one clock pin and
give a reason. Scheduled pins are left out of the domain's skew.
"""

import argparse
import csv
import fnmatch
import io
import statistics
from pathlib import Path

from check_support import (CASES, DESIGN, EXIT_MISS, EXIT_PASS, RC_RULES, ROOT, TECH_LEF, CannotRun, latest_database, main,
                           need_file, openroad, read_design_tcl, read_liberty_tcl, say, selftest, tcl_string,
                           work_dir)

CHECK = "check_clock_tree"
CORNER = "ss_100C_1v60"
MOST_SKEW = 0.7
MOST_OFFSET = 1.5
MOST_INSERTION = {"core_clk": 4.0}
SCHEDULE = ROOT / "signoff" / "skew_schedule.csv"
SDC = ROOT / "constraints" / "func.sdc"
SET_RC = Path(TECH_LEF).parent.parent / "setRC.tcl"

# Parasitics: a given SPEF, extraction on a routed database, or placement
# estimates on a tree that is not routed yet. A netlist alone gets none.
PARASITICS_TCL = """
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    read_spef $spef
    puts "RESULT parasitics spef"
} elseif {$routed} {
    # Each cut's resistance in ohms, which the technology LEF leaves out, as
    # the flow's extraction (flow/common.tcl, set_cut_resistance) gives it
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    puts "RESULT parasitics extracted"
} elseif {$placed} {
    source $set_rc
    set_wire_rc -signal -layers {met2 met3}
    set_wire_rc -clock -layers {met3 met4}
    estimate_parasitics -placement
    puts "RESULT parasitics estimated"
} else {
    puts "RESULT parasitics none"
}
"""

# Latency of every register and macro clock pin, without on-chip variation
SINKS_TCL = """
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        puts "RESULT sink [get_name $clock] [get_full_name $pin] [expr {$arrival - $edge}]"
    }
}
puts "RESULT done"
"""


def read_schedule(path):
    """[(pattern, offset, reason)] from the schedule file."""
    text = "".join(line for line in need_file(path, "skew schedule").read_text().splitlines(keepends=True)
                   if not line.lstrip().startswith("#"))
    reader = csv.DictReader(io.StringIO(text))
    if not {"pin", "offset_ns", "reason"} <= set(reader.fieldnames or []):
        raise CannotRun(f"{path} lacks the header pin,offset_ns,reason")
    rows = list(reader)
    schedule = []
    for number, row in enumerate(rows, start=2):
        try:
            offset = float(row["offset_ns"])
        except (TypeError, ValueError):
            raise CannotRun(f"{path} row {number}: offset_ns {row['offset_ns']!r} is not a number")
        if not (row["pin"] or "").strip() or not (row["reason"] or "").strip():
            raise CannotRun(f"{path} row {number}: a scheduled offset needs a pin and a reason")
        schedule.append((row["pin"].strip(), offset, row["reason"].strip()))
    return schedule


def measure(database, sdc, spef):
    folder = work_dir(CHECK)
    placed = 1 if Path(database).suffix in (".odb", ".def") else 0
    script = read_liberty_tcl(CORNER) + read_design_tcl(database)
    script += (f"set spef {tcl_string(spef or '')}\nset rules {tcl_string(RC_RULES['max'])}\n"
               f"set set_rc {tcl_string(SET_RC)}\nset placed {placed}\nset sdc {tcl_string(sdc)}\n")
    script += PARASITICS_TCL + SINKS_TCL
    say(CHECK, f"timing the clock tree of {database} at {CORNER}")
    results = openroad(script, folder, "latency", timeout=3600)
    parasitics = next((fields[1] for fields in results if fields[0] == "parasitics"), "unknown")
    sinks = {}
    for fields in results:
        if fields[0] != "sink":
            continue
        clock, pin, value = fields[1:4]
        try:
            sinks.setdefault(clock, {})[pin] = float(value)
        except ValueError:
            raise CannotRun(f"clock pin {pin} has no arrival ({value})")
    if not sinks:
        raise CannotRun(f"no register clock pin of {database} is reached by a clock of {sdc}")
    with open(folder / "latency.tsv", "w") as table:
        table.write("clock\tpin\tlatency_ns\n")
        for clock, pins in sorted(sinks.items()):
            for pin, latency in sorted(pins.items()):
                table.write(f"{clock}\t{pin}\t{latency:.4f}\n")
    say(CHECK, f"parasitics: {parasitics}; every latency is without on-chip variation "
               f"(table in {folder / 'latency.tsv'})")
    return sinks


def judge(sinks, schedule):
    misses = 0

    def report(good, text):
        nonlocal misses
        say(CHECK, f"{'pass' if good else 'FAIL'} {text}")
        misses += not good

    # Match every scheduled row to its sinks
    offsets = {}
    for pattern, offset, reason in schedule:
        matched = [(clock, pin) for clock, pins in sinks.items() for pin in pins if fnmatch.fnmatchcase(pin, pattern)]
        report(bool(matched), f"schedule row {pattern}: matches {len(matched)} clock pins")
        for clock, pin in matched:
            if (clock, pin) in offsets:
                raise CannotRun(f"{pin} is scheduled twice")
            offsets[(clock, pin)] = offset

    for clock, pins in sorted(sinks.items()):
        free = {pin: latency for pin, latency in pins.items() if (clock, pin) not in offsets}
        scheduled = {pin: latency for pin, latency in pins.items() if (clock, pin) in offsets}
        say(CHECK, f"{clock}: {len(pins)} clock pins, {len(scheduled)} with a scheduled offset")
        if not free:
            raise CannotRun(f"every clock pin of {clock} is scheduled, so the domain has no reference")

        # Skew over the pins that the schedule leaves alone
        early = min(free, key=free.get)
        late = max(free, key=free.get)
        skew = free[late] - free[early]
        report(skew <= MOST_SKEW, f"{clock} skew {skew:.3f} ns (at most {MOST_SKEW}): "
                                  f"{free[early]:.3f} ns at {early}, {free[late]:.3f} ns at {late}")

        # Offsets against the mean of the unscheduled pins
        reference = statistics.fmean(free.values())
        for pin, latency in sorted(scheduled.items()):
            planned = offsets[(clock, pin)]
            measured = latency - reference
            report(abs(planned) <= MOST_OFFSET and abs(measured) <= MOST_OFFSET,
                   f"{clock} offset at {pin}: planned {planned:+.3f} ns, measured {measured:+.3f} ns "
                   f"(at most {MOST_OFFSET} either way)")

        # Insertion delay, scheduled pins included
        if clock in MOST_INSERTION:
            deepest = max(pins, key=pins.get)
            report(pins[deepest] <= MOST_INSERTION[clock],
                   f"{clock} insertion delay {pins[deepest]:.3f} ns at {deepest} (at most {MOST_INSERTION[clock]}), "
                   f"mean {statistics.fmean(pins.values()):.3f} ns")
    missing = [clock for clock in MOST_INSERTION if clock not in sinks]
    if missing:
        raise CannotRun(f"no clock pin of {', '.join(missing)} was found")
    return EXIT_MISS if misses else EXIT_PASS


def body():
    parser = argparse.ArgumentParser(description="Clock skew, offsets and insertion delay")
    parser.add_argument("database", nargs="?", type=Path, help="database after the tree; default: the latest stage's")
    parser.add_argument("--sdc", type=Path, default=SDC, help="functional constraints")
    parser.add_argument("--schedule", type=Path, default=SCHEDULE, help="skew schedule")
    parser.add_argument("--spef", type=Path, help="parasitics at the slow corner, in place of extraction")
    parser.add_argument("--selftest", action="store_true", help="run on the bad tree and expect the failure")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(CHECK, __file__, [CASES / "check_clock_tree_bad.v", "--sdc", CASES / "check_clock_tree_bad.sdc",
                                          "--schedule", CASES / "check_clock_tree_bad.csv"],
                        [r"FAIL core_clk skew", r"FAIL core_clk offset at r_scheduled/CLK",
                         r"FAIL core_clk insertion delay", r"pass rx_clk skew"])
    schedule = read_schedule(arguments.schedule)
    say(CHECK, f"{len(schedule)} scheduled offsets in {arguments.schedule}")
    need_file(arguments.sdc, "constraints")
    database = arguments.database or latest_database()

    # Take the flow's own slow-corner extraction when it sits beside the database
    spef = arguments.spef
    beside = Path(database).parent / f"{DESIGN}_{CORNER}.spef"
    if spef is None and Path(database).suffix == ".odb" and beside.is_file():
        spef = beside
    if spef:
        need_file(spef, "parasitics")
        say(CHECK, f"parasitics from {spef}")
    sinks = measure(database, arguments.sdc, spef)
    return judge(sinks, schedule)


if __name__ == "__main__":
    main(CHECK, body)
