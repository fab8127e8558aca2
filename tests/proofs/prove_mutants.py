#!/usr/bin/env python3
"""Mutant equivalence proofs"""

import argparse
import dataclasses
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
CPU_SECONDS = 900

# Build the miter and write it as an AIG that starts from zeros
YOSYS_SCRIPT = """read_slang --top miter {parameters} {files}
prep -top miter
flatten
memory_map
opt -fast
clk2fflogic
opt_clean
setundef -zero -init
techmap
opt -fast
aigmap
write_aiger -zinit {aig}
"""


@dataclasses.dataclass
class Proof:
    name: str
    mutant: str
    sources: list
    miter: str
    changes: list
    expect: str
    parameters: dict = dataclasses.field(default_factory=dict)
    reads: list = dataclasses.field(default_factory=list)


RX_FIFO_SOURCES = ["rtl/rx_port.sv", "rtl/rx_fifo.sv", "rtl/cdc_fifo.sv", "rtl/sync_bit.sv"]
RX_FIFO_READS = ["rtl/rx_fifo.sv", "rtl/cdc_fifo.sv", "rtl/sync_bit.sv", "rtl/reset_sync.sv"]
BEAT_VALID_RESET = (r"^(\s*)always_ff @\(posedge clk or negedge rst_aligned_n\) begin\n\s*if \(!rst_aligned_n\) begin\n"
                    r"\s*beat_valid <= 1'b0;\n\s*end else begin\n\s*beat_valid <= accept;\n\s*end\n")

# Survivors and what each leaves unchanged
PROOFS = [
    Proof("pop_cell_hold", "survivor 3: pop_cell's hold value, bit 6 stuck at 0",
          ["rtl/dsp_out.sv"], "dsp_out_miter.sv",
          [(r"^(\s*)if \(active && !info_valid\) begin$",
            r"\1if (!select) begin\n\1  pop_cell[6] <= 1'b0;\n\1end\n\g<0>")],
          "equivalent"),
    Proof("macro_write_flag", "survivor 11: the macro model's write0 stuck at 1",
          ["rtl/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "rtl/sram_512x32.sv"], "sram_512x32_miter.sv",
          [(r"\(select0 & write0\)", "(select0 & 1'b1)"),
           (r"\(select0 & ~write0\)", "(select0 & ~1'b1)")],
          "equivalent"),
    Proof("cg_out_reset_while_valid", "survivor 19 of an earlier draw: cg_out's enable with its reset term stuck "
          "at 0, beat fields compared while dsp_out_valid is high",
          [], "cg_out_miter.sv", [], "equivalent", {"WHILE_VALID": 1}, ["rtl/dsp_out.sv"]),
    Proof("rx_beat_valid_reset", "survivor 19: u_rx_port.beat_valid never reset",
          ["rtl/rx_port.sv"], "rx_reset_miter.sv",
          [(BEAT_VALID_RESET, r"\1always_ff @(posedge clk) begin\n\1    beat_valid <= accept;\n")],
          "equivalent", {}, RX_FIFO_READS),
    Proof("cg_rx_fifo_reset", "survivor 15: cg_rx_fifo's enable with its reset term stuck at 0",
          ["rtl/rx_port.sv"], "rx_reset_miter.sv", [], "equivalent", {"GATE_RESET_TERM": 0}, RX_FIFO_READS),
    Proof("scanner_pass_hold", "survivor 8: pass_active's hold value stuck at 0 while no pass runs and none is "
          "requested",
          ["rtl/scanner.sv"], "scanner_miter.sv",
          [(r"^(\s*)if \(pass_request\) begin\n(\s*)pass_active <= 1'b1;\n(\s*)scan_index <= '0;\n(\s*)end$",
            r"\1if (pass_request) begin\n\2pass_active <= 1'b1;\n\3scan_index <= '0;\n\4end else begin\n"
            r"\2pass_active <= 1'b0;\n\4end")],
          "equivalent"),
]

# Mutants that change an output, which the proofs must find
CONTROLS = [
    Proof("info_load_stuck", "caught mutant 96: 'active && !info_valid' stuck at 0",
          ["rtl/dsp_out.sv"], "dsp_out_miter.sv",
          [(r"^(\s*)if \(active && !info_valid\) begin$", r"\1if (1'b0) begin")],
          "differs"),
    Proof("write_seen_bit1", "bit 1 of the transmit FIFO's read-side count of written entries stuck at 0, which "
          "the hold-back of a packet's first entry reads",
          ["rtl/cdc_fifo.sv"], "cdc_fifo_miter.sv",
          [(r"^(\s*)assign read_count = write_seen - read_pointer;$",
            r"\1assign read_count = {write_seen[INDEX:2], 1'b0, write_seen[0]} - read_pointer;")],
          "differs", {"DEPTH": 16, "START_ENTRIES": 5}, ["rtl/sync_bit.sv"]),
    Proof("cg_out_reset_every_cycle", "survivor 19 of an earlier draw: cg_out's enable with its reset term stuck "
          "at 0, every output compared in every cycle",
          [], "cg_out_miter.sv", [], "differs", {}, ["rtl/dsp_out.sv"]),
    Proof("cg_rx_fifo_reset_and_write", "cg_rx_fifo's enable with its reset term and its memory_write term stuck at 0",
          [], "cg_rx_fifo_miter.sv", [], "differs", {"WRITE_TERM": 0}, RX_FIFO_SOURCES),
    Proof("scanner_pass_start", "survivor 8's hold value stuck at 1, so that a pass starts unrequested",
          ["rtl/scanner.sv"], "scanner_miter.sv",
          [(r"^(\s*)if \(pass_request\) begin\n(\s*)pass_active <= 1'b1;\n(\s*)scan_index <= '0;\n(\s*)end$",
            r"\1if (pass_request) begin\n\2pass_active <= 1'b1;\n\3scan_index <= '0;\n\4end else begin\n"
            r"\2pass_active <= 1'b1;\n\4end")],
          "differs"),
    Proof("rx_beat_valid_held", "u_rx_port.beat_valid never reset and held through a flush, so that a beat taken "
          "at a reset's first edge is written after the flush",
          ["rtl/rx_port.sv"], "rx_reset_miter.sv",
          [(BEAT_VALID_RESET,
            r"\1always_ff @(posedge clk) begin\n\1    beat_valid <= accept | (beat_valid & write_flush);\n")],
          "differs", {}, RX_FIFO_READS),
]


def mutate(proof, root, folder):
    """Write the sources with every module renamed and the mutation applied, and return the file."""
    text = "".join((root / source).read_text() for source in proof.sources)
    for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
        text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
    renamed = text
    for pattern, replacement in proof.changes:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            raise RuntimeError(f"the change '{pattern}' matches {count} places in {', '.join(proof.sources)}, not one")
    # Let a miter that carries the mutation itself take a renamed copy as it is
    if proof.changes and text == renamed:
        raise RuntimeError("the mutation leaves the sources as they were")
    mutant = folder / "mutant.sv"
    mutant.write_text(text)
    return mutant


def prove(proof, root, out):
    """Return 'equivalent', 'differs' or what stopped the proof."""
    folder = out / proof.name
    folder.mkdir(parents=True, exist_ok=True)
    files = [root / source for source in proof.sources + proof.reads]
    if proof.sources:
        files.append(mutate(proof, root, folder))
    files.append(HERE / proof.miter)
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.parameters.items())
    aig = folder / "miter.aig"
    script = folder / "miter.ys"
    script.write_text(YOSYS_SCRIPT.format(parameters=parameters, files=" ".join(map(str, files)), aig=aig))
    built = subprocess.run(["yosys", "-q", "-l", folder / "yosys.log", "-s", script], cwd=ROOT,
                           capture_output=True, text=True)
    if built.returncode != 0 or not aig.exists():
        return f"Yosys failed, see {folder / 'yosys.log'}"
    # Run bounded model checking, then signal correspondence and induction. Property directed reachability
    # gets 600 s in place of its default 60, which a loaded machine reached at frame 27 of survivor 19's miter.
    command = ["prlimit", f"--cpu={CPU_SECONDS}", "yosys-abc", "-c", f"read_aiger {aig}; print_stats; dprove -T 600"]
    done = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    (folder / "abc.log").write_text(done.stdout + done.stderr)
    if re.search(r"^Networks are equivalent", done.stdout, re.M | re.I):
        return "equivalent"
    if re.search(r"^Networks are not equivalent", done.stdout, re.M | re.I):
        return "differs"
    return f"undecided (exit {done.returncode}), see {folder / 'abc.log'}"


def run(proofs, out):
    failed = []
    for proof in proofs:
        start = time.monotonic()
        print(f"{proof.name}: {proof.mutant}", flush=True)
        try:
            verdict = prove(proof, ROOT, out)
        except (RuntimeError, OSError) as error:
            verdict = str(error)
        passed = verdict == proof.expect
        print(f"  {verdict} in {time.monotonic() - start:.1f} s, expected {proof.expect}: {'PASS' if passed else 'FAIL'}",
              flush=True)
        if not passed:
            failed.append(proof.name)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "proofs")
    parser.add_argument("--selftest", action="store_true", help="show that the proofs find mutants that change an output")
    args = parser.parse_args()
    proofs = CONTROLS if args.selftest else PROOFS
    failed = run(proofs, args.out.resolve())
    if failed:
        print(f"prove_mutants: {len(failed)} of {len(proofs)} failed: {' '.join(failed)}")
        return 1
    print(f"prove_mutants: all {len(proofs)} " + ("controls differ" if args.selftest else "proofs hold"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
