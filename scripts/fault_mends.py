#!/usr/bin/env python3
"""Bench on the RTL with each receive and transmit fault mend taken out"""

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# RTL of the main line before the mends: the reset assertion change applied
BEFORE = "1a0de6c"
MENDED = ["rtl/ctx_engine.sv", "rtl/scanner.sv", "rtl/rx_core.sv", "rtl/rx_parser.sv", "rtl/segmenter.sv"]

# Each mend undone by one edit of the mended RTL, and the bench run that must fail
VARIANTS = {
    "wrap_hold": ("rtl/ctx_engine.sv",
                  "end else if (cur_counted && age[12]) begin",
                  "end else if (1'b0) begin",
                  "test=timeout"),
    "rare_pass": ("rtl/scanner.sv",
                  "assign pass_due = (cfg_timeout != 12'd0) || (time_now[9:0] == 10'd0);",
                  "assign pass_due = cfg_timeout != 12'd0;",
                  "test=timeout"),
    "beat1_end": ("rtl/rx_parser.sv",
                  "if (issue_header && !end_event) begin",
                  "if (issue_header) begin",
                  "test=timeout"),
    "restore_skip": ("rtl/ctx_engine.sv",
                     "scan_skip = (seg_busy && (seg_busy_index == s2_index)) || s2_restore_behind;",
                     "scan_skip = seg_busy && (seg_busy_index == s2_index);",
                     "test=timeout"),
    "discard_time": ("rtl/ctx_engine.sv",
                     "new_record[40:26] = '0;\n          stamp = 1'b1;\n          out_release = 1'b1;",
                     "new_record[40:26] = '0;\n          out_release = 1'b1;",
                     "test=timeout"),
    "first_beat": ("rtl/segmenter.sv",
                   "drop_now & head_eop & ~(resync_q & ~head_sop)",
                   "drop_now & head_eop & ~resync_q",
                   "test=errors"),
}


def make_copy(folder):
    """Copy the committed project into a scratch folder"""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "HEAD"], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)


def prepare(name, folder):
    """Write one variant's RTL"""
    make_copy(folder)
    if name == "before":
        for path in MENDED:
            text = subprocess.run(["git", "-C", str(ROOT), "show", f"{BEFORE}:{path}"], check=True,
                                  capture_output=True, text=True).stdout
            (folder / path).write_text(text)
        return
    path, old, new, _ = VARIANTS[name]
    target = folder / path
    text = target.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"fault_mends: the mend of {name} is not found once in {path}")
    target.write_text(text.replace(old, new))


def run_bench(name, folder, out):
    """Run the bench through sign-off and list the runs that failed"""
    print(f"fault_mends: {name}: bench running", flush=True)
    log = out / f"{name}.log"
    with log.open("w") as stream:
        subprocess.run(["signoff", "run", "signoff/herat_sar.toml", "-j", "2", "--only", "design,bench",
                        "--out", str(out / name)], cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    failed = []
    for run_log in sorted((out / name / "bench").glob("run.*.log")):
        text = run_log.read_text(errors="replace")
        if "BENCH FAIL" in text or "BENCH PASS" not in text:
            failed.append(run_log.name[len("run."):-len(".log")])
    verdict = log.read_text().strip().splitlines()[-1] if log.stat().st_size else ""
    return failed, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/fault_mends")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help="run one variant that changes no logic, which the script must report as not caught")
    args = parser.parse_args()
    out = (ROOT / args.build).resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = ["before"] + list(VARIANTS)
    if args.selftest:
        VARIANTS["no_change"] = ("rtl/segmenter.sv", "// Drop a beat held over a core reset without a count",
                                 "// Drop a held beat without a count", "test=errors")
        names = ["no_change"]

    # Prepare every copy, then run the benches side by side
    for name in names:
        prepare(name, out / "copies" / name)
        print(f"fault_mends: {name}: copy written", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(names, pool.map(lambda name: run_bench(name, out / "copies" / name, out), names)))

    # Every variant must fail, each in the run that holds its fault's test
    status = 0
    for name in names:
        failed, verdict = results[name]
        expected = ["test=timeout", "test=errors"] if name == "before" else [VARIANTS[name][3]]
        missing = [run for run in expected if run not in failed]
        result = "fails as it must" if not missing else f"NOT caught in {', '.join(missing)}"
        print(f"fault_mends: {name}: failed runs {', '.join(failed) or 'none'}: {result}")
        if missing or "SIGNOFF FAIL" not in verdict:
            status = 1
    if args.selftest:
        print("fault_mends: selftest PASS, a variant that changes no logic is reported" if status else
              "fault_mends: selftest FAIL, a variant that changes no logic was taken as caught")
        return 0 if status else 1
    print("fault_mends: PASS, every mend's test fails without it" if status == 0 else "fault_mends: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
