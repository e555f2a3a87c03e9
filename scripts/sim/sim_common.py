"""Shared steps of the netlist and four-state simulations"""

import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIM_DIR = ROOT / "scripts" / "sim"
BUILD = ROOT / "build" / "sims"
FLOW = ROOT / "build" / "flow"
VIEWS = ROOT / "views"
SRAM_MODEL = [VIEWS / "ram_128x64_1r1w_fault_pkg.sv", VIEWS / "ram_128x64_1r1w.sv"]
CLOCK_GATE_MODEL = SIM_DIR / "asap7_clock_gate.v"
SELECT_MODEL = SIM_DIR / "asap7_select.v"
THREADS = 2


class SimError(Exception):
    """A step that could not run, which counts as a failure"""


def say(prefix, text):
    print(f"{prefix}: {text}", flush=True)


def design_files(config="design.json"):
    with open(ROOT / config) as handle:
        design = json.load(handle)
    return [ROOT / name for name in design["files"]]


def run(command, log_path, timeout, cwd=None, echo=None):
    """Run a command with its output in log_path; return the output text"""
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + " ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            process = subprocess.run([str(part) for part in command], cwd=cwd, stdout=log,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{Path(command[0]).name} ran past {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise SimError(f"{command[0]} is not installed")
    text = Path(log_path).read_text(errors="replace")
    if echo:
        for line in text.splitlines():
            if line.startswith(echo):
                print(line, flush=True)
    if process.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise SimError(f"{Path(command[0]).name} exited with {process.returncode}, "
                       f"see {log_path}:\n{tail}")
    return text, time.monotonic() - start


def require(path, hint=""):
    path = Path(path)
    if not path.exists():
        raise SimError(f"missing {path}{'; ' + hint if hint else ''}")
    return path


def finish(prefix, passed, message):
    print(f"{prefix}: {'PASS' if passed else 'FAIL'} ({message})", flush=True)
    sys.exit(0 if passed else 1)


def main_guard(prefix, body):
    """Run body(); a step that cannot run fails the check"""
    try:
        body()
    except SimError as error:
        print(f"{prefix}: FAIL (could not run: {error})", flush=True)
        sys.exit(1)


def environment_threads():
    environment = dict(os.environ)
    environment["OMP_NUM_THREADS"] = str(THREADS)
    return environment


def netlist(level, stage):
    """The Verilog of a level at a flow stage, written from its database where needed"""
    results = FLOW / level / "results"
    written = results / f"{stage}.v"
    if written.exists():
        return written
    database = require(results / f"{stage}.odb", f"the {level} flow has not reached {stage}")
    output = BUILD / level / f"{stage}.v"
    if output.exists() and output.stat().st_mtime > database.stat().st_mtime:
        return output
    output.parent.mkdir(parents=True, exist_ok=True)
    script = BUILD / level / f"write_{stage}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {output}.partial\n")
    say("netlist", f"writing {output.relative_to(ROOT)} from {database.relative_to(ROOT)}")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
        BUILD / level / f"write_{stage}.log", 900)
    Path(f"{output}.partial").rename(output)
    return output


def verilog_name(odb_name):
    """An escaped Verilog identifier for an instance name as the database gives it"""
    plain = re.sub(r"\\(.)", r"\1", odb_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def shown(path):
    """A path as the repository names it"""
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)
