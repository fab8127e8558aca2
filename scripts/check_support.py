"""Shared paths and tool runs of the project's own checks."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "herat_sar"
BUILD = ROOT / "build" / DESIGN
WORK = ROOT / "build" / "checks"
CASES = ROOT / "tests" / "cases"
THREADS = 4

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"
CELL_LEF = FLOW / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
CELL_LIB = PDK / "sky130_fd_sc_hd/lib"
CELL_VERILOG = PDK / "sky130_fd_sc_hd/verilog"
SRAM_DIR = PDK / "sky130_sram_macros"
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SRAM_LEFS = [SRAM_DIR / "lef" / f"{master}.lef" for master in SRAM_MASTERS]
SRAM_LIBS = [SRAM_DIR / "lib" / f"{master}_TT_1p8V_25C.lib" for master in SRAM_MASTERS]
RC_RULES = {"max": PDK.parent / "libs.tech/openlane/rules.openrcx.sky130A.max.calibre",
            "nom": PDK.parent / "libs.tech/openlane/rules.openrcx.sky130A.nom.calibre"}

EXIT_PASS = 0
EXIT_MISS = 1
EXIT_CANNOT_RUN = 2


class CannotRun(Exception):
    """A check that can't run: missing file or tool, crash, time-out, unread output."""


def say(check, text):
    print(f"{check}: {text}", flush=True)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return path


def work_dir(check):
    """Scratch folder of a check; a self-test's run gets one of its own."""
    folder = WORK / check / os.environ.get("CHECK_RUN", "")
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run(command, log, timeout, check_name=None, echo=False):
    """Run a tool, keep its output in log, return the output. A failed run can't be judged."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CannotRun(f"{Path(str(command[0])).name} ran past {timeout} s (log {log})")
    log.write_text(result.stdout)
    if echo:
        print(result.stdout, end="", flush=True)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-15:])
        raise CannotRun(f"{Path(str(command[0])).name} exited with {result.returncode} (log {log}):\n{tail}")
    return result.stdout


def openroad(script, folder, name, timeout):
    """Run a Tcl script in OpenROAD and return its RESULT lines as lists of fields."""
    tcl = Path(folder) / f"{name}.tcl"
    tcl.write_text(script)
    output = run(["openroad", "-no_splash", "-no_init", "-threads", THREADS, "-exit", tcl],
                 Path(folder) / f"{name}.log", timeout)
    errors = [line for line in output.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise CannotRun(f"openroad reported {errors[0]} (log {Path(folder) / name}.log)")
    if "RESULT done" not in output:
        raise CannotRun(f"openroad stopped before the end of {tcl}")
    return [line.split()[1:] for line in output.splitlines() if line.startswith("RESULT ")]


def tcl_string(text):
    """Quote a path or name for Tcl."""
    return "{" + str(text) + "}"


def read_design_tcl(path, top=DESIGN):
    """Tcl that loads a database, a DEF or a netlist with the kit's LEFs."""
    path = Path(path)
    if path.suffix == ".odb":
        return f"read_db {tcl_string(path)}\n"
    lines = [f"read_lef {tcl_string(TECH_LEF)}", f"read_lef {tcl_string(CELL_LEF)}"]
    lines += [f"read_lef {tcl_string(lef)}" for lef in SRAM_LEFS]
    if path.suffix == ".def":
        lines.append(f"read_def {tcl_string(path)}")
    elif path.suffix == ".v":
        lines.append(f"read_verilog {tcl_string(path)}")
        lines.append(f"link_design {top}")
    else:
        raise CannotRun(f"{path} is neither a database (.odb), a DEF nor a netlist (.v)")
    return "\n".join(lines) + "\n"


def read_liberty_tcl(corner):
    """Tcl that reads the cells and the SRAMs' typical view for one corner."""
    lines = [f"read_liberty {tcl_string(CELL_LIB / f'sky130_fd_sc_hd__{corner}.lib')}"]
    lines += [f"read_liberty {tcl_string(lib)}" for lib in SRAM_LIBS]
    return "\n".join(lines) + "\n"


def latest_database(stages=("final", "eco", "route", "cts")):
    """The database of the latest stage that the flow has written."""
    for stage in stages:
        path = BUILD / stage / f"{DESIGN}.odb"
        if path.is_file():
            return path
    raise CannotRun(f"no database of the stages {', '.join(stages)} under {BUILD}")


def lef_sizes(lefs):
    """{master: (width, height)} in um."""
    sizes = {}
    for lef in lefs:
        master = None
        for line in need_file(lef, "LEF").read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[master] = (float(fields[1]), float(fields[3]))
                master = None
    return sizes


def selftest(check, script, arguments, expected):
    """Run a check on its bad input and require a miss that prints each expected line."""
    say(check, f"self-test on {' '.join(str(argument) for argument in arguments)}")
    result = subprocess.run([sys.executable, str(script), *map(str, arguments)], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace",
                            env={**os.environ, "CHECK_RUN": "selftest"})
    print("\n".join("    " + line for line in result.stdout.splitlines()), flush=True)
    missing = [text for text in expected if not re.search(text, result.stdout, re.M)]
    if result.returncode == EXIT_MISS and not missing:
        say(check, "self-test: the check failed on the bad input, as it must")
        return EXIT_PASS
    if result.returncode == EXIT_PASS:
        say(check, "self-test FAIL: the check passed the bad input")
    elif result.returncode != EXIT_MISS:
        say(check, f"self-test FAIL: the check could not run on the bad input (exit {result.returncode})")
    else:
        say(check, f"self-test FAIL: the check failed without the expected reports: {missing}")
    return EXIT_MISS


def main(check, body):
    """Run a check's body, which returns its exit code; a check that can't run fails."""
    try:
        code = body()
    except CannotRun as error:
        say(check, f"FAIL cannot run: {error}")
        code = EXIT_CANNOT_RUN
    except Exception as error:
        say(check, f"FAIL crashed: {type(error).__name__}: {error}")
        code = EXIT_CANNOT_RUN
    sys.exit(code)
