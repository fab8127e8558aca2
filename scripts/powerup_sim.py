#!/usr/bin/env python3
"""Power-up simulation of the flush handshakes in Icarus."""

import argparse
import re
import shutil
import time
from pathlib import Path

from check_support import EXIT_MISS, EXIT_PASS, ROOT, CannotRun, main, run, say, selftest, work_dir
from four_state_sim import KIT_DEFINES, KIT_MODELS, rtl_files

CHECK = "powerup_sim"
BENCH = ROOT / "tests" / "powerup_tb.sv"

# Handshakes as the bench names them, with the bit that holds each one stuck in the self-test
HANDSHAKES = {"register": 1, "receive_fifo": 2, "transmit_fifo": 4}
TITLES = {"register": "register handshake", "receive_fifo": "receive FIFO", "transmit_fifo": "transmit FIFO"}

# Release orders of the bench
ORDERS = {"core_first": "core first", "far_first": "far sides first", "random": "in a random order"}

# FIFOs that the directed case loads stuck
STUCK = {"rx": "receive FIFO", "tx": "transmit FIFO"}

# Delays from the link release to the assertion of rst_core_n in the directed case
# The core side sees the link reset end more than 29.3 ns after its port rises (two link edges for its reset_sync,
# two core edges for the sync_bit), and the link side sees the core reset only after its own has ended, so every
# delay up to 28 ns leaves the core side's clear alone to act.
STUCK_DELAY_MAX = 28.0

# A draw simulates about 9 us and takes well under a second
DRAW_TIMEOUT = 60


def show_errors(output):
    for line in output.splitlines():
        if ": error:" in line:
            say(CHECK, line)


def compile_bench(folder, design_files):
    image = folder / "powerup.vvp"
    log = folder / "compile.log"
    log.unlink(missing_ok=True)
    say(CHECK, f"compiling the bench and {len([name for name in design_files if not str(name).startswith('-')])} "
               f"design files with Icarus")
    command = ["iverilog", "-g2012", *KIT_DEFINES, "-s", "powerup_tb", "-o", image, BENCH, *KIT_MODELS,
               *design_files]
    try:
        run(command, log, timeout=600)
    except CannotRun:
        if not log.is_file():
            raise
        text = log.read_text()
        show_errors(text)
        raise CannotRun(f"Icarus could not build the bench, {text.count(': error:')} errors (log {log})")
    return image


def parse_draw(output, log):
    """The verdict, misses, stuck handshakes, flush ends and latencies of one draw."""
    draw = {"verdict": None, "misses": [], "stuck": [], "flush": {}, "dsp_out": None, "tx": None, "clear": None}
    for line in output.splitlines():
        if line.startswith("POWERUP "):
            if draw["verdict"] is not None:
                raise CannotRun(f"two verdicts in one draw (log {log})")
            draw["verdict"] = line.split()[1]
        elif line.startswith("MISS "):
            draw["misses"].append(line[len("MISS "):])
        elif match := re.match(r"STUCK (\w+): (.*)$", line):
            draw["stuck"].append((match[1], match[2]))
        elif match := re.match(r"FLUSH (\w+) (-?[\d.]+) ns after the last release$", line):
            draw["flush"][match[1]] = float(match[2])
        elif match := re.match(r"CLEAR (rx|tx) core (\d+) link (\d+)$", line):
            draw["clear"] = (int(match[2]), int(match[3]))
        elif match := re.match(r"powerup_tb: PDU left dsp_out ([\d.]+) core cycles", line):
            draw["dsp_out"] = float(match[1])
        elif match := re.match(r"powerup_tb: segment left tx_ ([\d.]+) core cycles", line):
            draw["tx"] = float(match[1])
        elif line.startswith("powerup_tb: ") or re.search(r": \$finish called at \d+", line):
            continue
        else:
            raise CannotRun(f"unexpected line from the bench: {line!r} (log {log})")
    if draw["verdict"] not in ("PASS", "FAIL"):
        raise CannotRun(f"the bench printed no verdict (log {log})")
    reported = set(draw["flush"]) | {name for name, _ in draw["stuck"]}
    if reported != set(HANDSHAKES):
        raise CannotRun(f"the bench reported the handshakes {sorted(reported)}, not {sorted(HANDSHAKES)} (log {log})")
    if draw["verdict"] == "PASS" and (draw["misses"] or draw["stuck"]):
        raise CannotRun(f"the bench passed a draw with misses or a stuck handshake (log {log})")
    if draw["verdict"] == "FAIL" and not (draw["misses"] or draw["stuck"]):
        raise CannotRun(f"the bench failed a draw without saying why (log {log})")
    return draw


def worst(current, value):
    if value is None:
        return current
    return value if current is None else max(current, value)


def count(number, noun="draw"):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def seed_list(seeds):
    if not seeds:
        return ""
    return f" (seed{'s' if len(seeds) > 1 else ''} {', '.join(map(str, seeds))})"


def shown(value, unit):
    return "none" if value is None else f"{value:.1f} {unit}"


def simulate(arguments):
    folder = Path(arguments.work) if arguments.work else work_dir(CHECK)
    folder.mkdir(parents=True, exist_ok=True)
    image = compile_bench(folder, rtl_files())

    options = []
    if arguments.reset_handshakes:
        options.append("+zero")
    stick = sum(HANDSHAKES[name] for name in arguments.stick or [])
    if stick:
        options.append(f"+stick={stick}")
    if arguments.overlap_ns is not None:
        options.append(f"+overlap_ns={arguments.overlap_ns}")
    if arguments.order:
        options.append(f"+order={arguments.order}")
    if arguments.stuck:
        options.append(f"+stuck={arguments.stuck}")
    start_value = "0" if arguments.reset_handshakes else "random values"
    say(CHECK, f"running {count(arguments.draws, 'power-up')} from seed {arguments.seed}, "
               f"handshake flops at {start_value}")
    if arguments.stuck:
        say(CHECK, f"{STUCK[arguments.stuck]} loaded stuck with its link side in reset, rst_core_n asserted "
                   f"{delay_range(arguments)} after the link release")
    elif arguments.overlap_ns is None and not arguments.order:
        say(CHECK, "resets held together for eight reg_clk cycles, released in a random order")
    else:
        overlap = 320.0 if arguments.overlap_ns is None else arguments.overlap_ns
        say(CHECK, f"resets held together for {overlap:g} ns of running clocks, released "
                   f"{ORDERS[arguments.order or 'random']}")

    # Run the draws one at a time, keeping the logs of failed ones
    shutil.rmtree(folder / "draws", ignore_errors=True)
    started = time.monotonic()
    failed = []
    stuck = {name: [] for name in HANDSHAKES}
    longest = {name: None for name in HANDSHAKES}
    dsp_out_worst = None
    tx_worst = None
    cleared = {"core": [], "link": [], "core alone": []}
    outside = []
    for index in range(arguments.draws):
        seed = arguments.seed + index
        log = folder / "draws" / f"seed_{seed}.log"
        extra = []
        if arguments.stuck:
            delay = stuck_delay(arguments, index)
            extra.append(f"+stuck_delay_ns={delay:.3f}")
        output = run(["vvp", "-n", image, f"+seed={seed}", *options, *extra], log, timeout=DRAW_TIMEOUT)
        draw = parse_draw(output, log)
        if arguments.stuck:
            if draw["clear"] is None:
                raise CannotRun(f"the bench reported no clear count in the directed case (log {log})")
            core, link = draw["clear"]
            if core:
                cleared["core"].append(seed)
            if link:
                cleared["link"].append(seed)
            if core and not link:
                cleared["core alone"].append(seed)
            elif arguments.stuck_delay_ns is None:
                outside.append(seed)
            say(CHECK, f"draw {index + 1} (seed {seed}): delay {delay:.3f} ns, core clear held at {core} core "
                       f"edges, link clear at {link} link edges, {draw['verdict']}")
        for name, value in draw["flush"].items():
            longest[name] = worst(longest[name], value)
        dsp_out_worst = worst(dsp_out_worst, draw["dsp_out"])
        tx_worst = worst(tx_worst, draw["tx"])
        if draw["verdict"] == "FAIL":
            failed.append(seed)
            names = [name for name, _ in draw["stuck"]]
            for name in names:
                stuck[name].append(seed)
            first = draw["misses"][0] if draw["misses"] else "no miss reported before the end"
            say(CHECK, f"draw {index + 1} (seed {seed}) FAIL, stuck: {', '.join(names) or 'none'}; {first}")
            for name, state in draw["stuck"]:
                say(CHECK, f"    {name}: {state}")
        else:
            log.unlink()
        if (index + 1) % 20 == 0 or index + 1 == arguments.draws:
            say(CHECK, f"{index + 1} of {arguments.draws} draws run, {len(failed)} failed "
                       f"({time.monotonic() - started:.0f} s)")

    # Summarize by handshake
    if arguments.stuck:
        say(CHECK, f"{STUCK[arguments.stuck]} loaded stuck: core clear held in {count(len(cleared['core']))}, "
                   f"link clear in {count(len(cleared['link']))}, core clear alone in "
                   f"{count(len(cleared['core alone']))}")
    say(CHECK, f"{count(arguments.draws)} with the handshake flops at {start_value}, {len(failed)} failed")
    for name in HANDSHAKES:
        say(CHECK, f"    {TITLES[name]} stuck in {count(len(stuck[name]))}{seed_list(stuck[name])}")
    other = [seed for seed in failed if not any(seed in seeds for seeds in stuck.values())]
    say(CHECK, f"    failed with every handshake out of flush: {count(len(other))}{seed_list(other)}")
    say(CHECK, "longest flush after the last release, draws that left it: " +
               ", ".join(f"{TITLES[name]} {shown(longest[name], 'ns')}" for name in HANDSHAKES))
    say(CHECK, f"worst latency: rx_ to dsp_out {shown(dsp_out_worst, 'core cycles')}, "
               f"dsp_in to tx_ {shown(tx_worst, 'core cycles')}")
    if outside:
        say(CHECK, f"FAIL: the swept delay missed the window in which the core side's clear acts alone in "
                   f"{count(len(outside))}{seed_list(outside)}")
        return EXIT_MISS
    if failed:
        say(CHECK, f"FAIL: {len(failed)} of {arguments.draws} power-ups did not complete (logs {folder / 'draws'})")
        return EXIT_MISS
    say(CHECK, "pass: every power-up reached STATUS.ready with all three handshakes working")
    return EXIT_PASS


def stuck_delay(arguments, index):
    if arguments.stuck_delay_ns is not None:
        return arguments.stuck_delay_ns
    if arguments.draws == 1:
        return 0.0
    return STUCK_DELAY_MAX * index / (arguments.draws - 1)


def delay_range(arguments):
    if arguments.stuck_delay_ns is not None or arguments.draws == 1:
        return f"{stuck_delay(arguments, 0):g} ns"
    return f"0 to {STUCK_DELAY_MAX:g} ns"


def body():
    parser = argparse.ArgumentParser(description="Power-up simulation of the flush handshakes")
    parser.add_argument("--draws", type=int, default=200, help="number of power-ups (default 200)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the first draw (default 1)")
    parser.add_argument("--reset-handshakes", action="store_true",
                        help="start the handshake flops at 0 instead of random values")
    parser.add_argument("--stick", nargs="+", choices=list(HANDSHAKES), help="hold these handshakes in flush")
    parser.add_argument("--overlap-ns", type=float,
                        help="time in ns for which all four resets are held together once every clock runs "
                             "(default eight reg_clk cycles)")
    parser.add_argument("--order", choices=list(ORDERS),
                        help="release rst_core_n before the other three, after them, or at random (default random)")
    parser.add_argument("--stuck", choices=list(STUCK),
                        help="load this FIFO stuck with its link side in reset, then release the link reset and "
                             "assert rst_core_n just after it, so that only the core side's clear can end the wait")
    parser.add_argument("--stuck-delay-ns", type=float,
                        help=f"delay from the link release to rst_core_n with --stuck, negative for rst_core_n "
                             f"first (default swept from 0 to {STUCK_DELAY_MAX:g} ns over the draws)")
    parser.add_argument("--work", help="scratch folder in place of the checks' own")
    parser.add_argument("--selftest", action="store_true", help="hold every handshake stuck and expect the failure")
    arguments = parser.parse_args()
    if arguments.draws < 1:
        raise CannotRun("--draws must be 1 or more")
    if arguments.overlap_ns is not None and arguments.overlap_ns < 0.0:
        raise CannotRun("--overlap-ns must be 0 or more")
    if arguments.stuck and (arguments.overlap_ns is not None or arguments.order or arguments.stick or
                            arguments.reset_handshakes):
        raise CannotRun("--stuck sets its own reset sequence and start state")
    if arguments.stuck_delay_ns is not None and not arguments.stuck:
        raise CannotRun("--stuck-delay-ns needs --stuck")
    if arguments.selftest:
        command = ["--draws", "2", "--reset-handshakes", "--stick", *HANDSHAKES]
        if arguments.work:
            command += ["--work", Path(arguments.work) / "selftest"]
        expected = [rf"{TITLES[name]} stuck in 2 draws" for name in HANDSHAKES]
        return selftest(CHECK, __file__, command, expected + [r"FAIL: 2 of 2 power-ups"])
    return simulate(arguments)


if __name__ == "__main__":
    main(CHECK, body)
