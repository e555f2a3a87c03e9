#!/usr/bin/env python3
"""Memory BIST simulation of the final netlist"""

import argparse
import datetime
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402
from sim_common import (BUILD, CLOCK_GATE_MODEL, ROOT, SIM_DIR, SRAM_MODEL, THREADS,  # noqa: E402
                        SimError, design_files, finish, main_guard, netlist, require, run, say,
                        shown)

PREFIX = "sim-bist"
RESULT = re.compile(r"bist: result slice (\d) memory (\d) value (\S+) done (\S+) fail (\S+) "
                    r"address (\S+)")


def sources_for(arguments, out):
    """RTL, or the top's netlist with its eight slices as netlists"""
    if arguments.rtl:
        return design_files(), "RTL"
    slice_netlist = arguments.slice_netlist or netlist("lvc_slice", arguments.stage)
    slice_text = f"``{shown(slice_netlist)}``"
    if arguments.top_rtl:
        top_files = [path for path in design_files() if path.name != "lvc_slice.sv"]
        models = write_models([slice_netlist], out / "cells.v", [CLOCK_GATE_MODEL] + SRAM_MODEL)
        return [models] + top_files + [slice_netlist], f"the top's RTL with {slice_text}"
    top_stage = arguments.top_stage or arguments.stage
    top = arguments.top_netlist or netlist("lvc_top", top_stage)
    models = write_models([top, slice_netlist], out / "cells.v", [CLOCK_GATE_MODEL] + SRAM_MODEL)
    return [models, top, slice_netlist], (f"``lvc_top`` at ``{top_stage}`` ({shown(top)}) with "
                                          f"eight ``lvc_slice`` at ``{arguments.stage}`` ({shown(slice_netlist)})")


def write_record(path, netlist_text, text, results, verdict, compile_seconds, run_seconds, fault,
                 seed, fault_check):
    """The run record, with one row per macro"""
    status = re.search(r"bist: STATUS (\S+) at cycle (\d+), (\d+) cycles after bist_start", text)
    title = "Memory BIST on the RTL" if netlist_text == "RTL" else "Memory BIST on the netlist"
    lines = [
        title,
        "=" * len(title),
        "",
        "Written by ``scripts/sim/bist.py``. The bench ``scripts/sim/bist_tb.sv`` resets",
        "``lvc_top``, writes ``COMMAND.bist_start``, polls ``STATUS`` until ``bist_done`` and reads",
        "``BIST_RESULT`` of every macro over the register port. It passes when ``bist_pass`` is",
        "set, every macro reads done without fail, and no record or stop request is made.",
        "",
        f"Design: {netlist_text}.",
        "",
        "Cells are Liberty-derived models of the TT corner without delay, the clock gate has",
        "its own model, and the memories use the behavioural model from ``views/``, so the",
        "result shows the controller, the collars and their wiring, not the memory arrays.",
        f"Verilator starts every flop and memory word of a netlist at random values (seed {seed}).",
        "",
    ]
    if fault:
        lines += [f"A stuck-at fault was injected: {fault}.", ""]
    lines += [".. code-block:: text", ""]
    for line in text.splitlines():
        if line.startswith(("bist: ID", "bist: bist_start", "bist: STATUS", "bist: bist_pass",
                            "bist: stuck", "bist: 64", "FAIL", "BIST ")):
            lines.append("   " + line)
    build = f"{compile_seconds:.0f} s" if compile_seconds > 5 else "up to date"
    lines += ["", f"Verilator build {build}, simulation {run_seconds:.0f} s."]
    if status:
        lines += ["", f"The March run took {status.group(3)} cycles of ``clk`` from the acknowledge",
                  "of ``bist_start`` to the ``STATUS`` read that showed ``bist_done``, which",
                  "includes the controller's reads of the results and the polling interval."]
    if fault_check:
        fault_text, fault_output, fault_failing, detected = fault_check
        lines += ["", "The run was repeated with the stuck-at fault of",
                  f"``tests/cases/sim_bist_fault.txt`` ({fault_text}). Exactly one macro must",
                  "then report a fail at that address, and "
                  + ("it did." if detected else "this was **not** seen."),
                  "", ".. code-block:: text", ""]
        lines += ["   " + line for line in fault_output.splitlines()
                  if line.startswith(("bist: STATUS", "bist: bist_pass", "BIST "))
                  or (line.startswith("bist: result") and " fail 1 " in line)]
    lines += ["", f"Verdict: **{verdict}**."]
    lines += [
        "",
        "Results by macro (memory 2u is unit u's tag memory, 2u + 1 its age queue):",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 12 12 16 12 20",
        "",
        "   * - Slice",
        "     - Memory",
        "     - BIST_RESULT",
        "     - Pass",
        "     - First failing address",
    ]
    for slice_index, memory, value, done, failed, address in results:
        passed = value == "00000001"
        lines += [
            f"   * - {slice_index}",
            f"     - {memory}",
            f"     - ``{value}``",
            f"     - {'yes' if passed else 'no'}",
            f"     - {'--' if failed == '0' else address}",
        ]

    # Keep the hand-written section on earlier runs from the record being replaced
    earlier = ""
    if path.exists():
        previous = path.read_text()
        section = re.search(r"\nEarlier runs\n-+\n", previous)
        if section:
            earlier = previous[section.start():]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n" + earlier)
    say(PREFIX, f"run record {path}")


def parse_fault(text):
    instance, address, bit, value = [field.strip() for field in text.split(",")]
    return {"address": address,
            "plusargs": [f"+fault_instance={instance}", f"+fault_address={address}",
                         f"+fault_bit={bit}", f"+fault_value={value}"],
            "text": f"memory model {instance}, address {address}, bit {bit}, stuck at {value}"}


def march(out, plusargs, log, timeout):
    """One run of the bench; its output lines and time"""
    text, seconds = run([out / "obj" / "bist_sim"] + plusargs, log, timeout, echo="bist: ")
    for line in text.splitlines():
        if line.startswith("FAIL"):
            print(line)
    return text, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="flow stage of the netlists")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL instead")
    parser.add_argument("--top-rtl", action="store_true",
                        help="simulate the top's RTL with the slice netlist")
    parser.add_argument("--top-stage", help="flow stage of the top, where it lags the slice")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--slice-netlist", type=Path)
    parser.add_argument("--fault", metavar="INSTANCE,ADDRESS,BIT,VALUE",
                        help="stuck-at fault in one memory model")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--out", type=Path, default=BUILD / "bist")
    parser.add_argument("--record", type=Path,
                        default=ROOT / "runs" / f"{datetime.date.today():%Y-%m-%d}-sim-bist.rst")
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()

    def body():
        out = arguments.out
        out.mkdir(parents=True, exist_ok=True)
        sources, netlist_text = sources_for(arguments, out)
        say(PREFIX, f"design: {netlist_text}")
        sources = ([require(path) for path in SRAM_MODEL] + [CLOCK_GATE_MODEL]
                   + [require(path) for path in sources] + [SIM_DIR / "bist_tb.sv"])

        # Build with Verilator on two threads. The C++ is compiled with little optimization,
        # because the March run is short and a full-size netlist takes long to compile.
        say(PREFIX, f"building {len(sources)} files with verilator")
        _, compile_seconds = run(
            ["verilator", "--binary", "--timing", "-j", THREADS, "--top-module", "lvc_bist_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "--x-assign", "unique", "--x-initial", "unique", "-I" + str(SIM_DIR),
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
             "-Mdir", out / "obj", "-o", "bist_sim"] + sources,
            out / "build.log", arguments.timeout)
        say(PREFIX, f"built in {compile_seconds:.0f} s; running the March test")

        # Run from a random start state, with an optional fault. The RTL starts from zeros,
        # because its assertions would judge the cycles before reset has acted.
        start = "0" if arguments.rtl else "2"
        plusargs = [f"+verilator+seed+{arguments.seed}", f"+verilator+rand+reset+{start}"]
        fault = parse_fault(arguments.fault) if arguments.fault else None
        text, run_seconds = march(out, plusargs + (fault["plusargs"] if fault else []),
                                  out / ("bist_fault.log" if fault else "bist.log"),
                                  arguments.timeout)
        results = [match.groups() for match in RESULT.finditer(text)]
        failing = [result for result in results if result[2] != "00000001"]
        passed = "BIST PASS" in text and "BIST FAIL" not in text and len(results) == 64 \
            and not failing

        # Repeat with the stuck-at fault of the test case, which exactly one macro must
        # report at the fault's address, so that every run also shows the check failing
        fault_check = None
        if not fault:
            case = require(ROOT / "tests" / "cases" / "sim_bist_fault.txt")
            lines = [line for line in case.read_text().splitlines() if not line.startswith("#")]
            case_fault = parse_fault(lines[0])
            say(PREFIX, f"repeating with the fault of {shown(case)}: {case_fault['text']}")
            fault_text, _ = march(out, plusargs + case_fault["plusargs"], out / "bist_fault.log",
                                  arguments.timeout)
            fault_failing = [match.groups() for match in RESULT.finditer(fault_text)
                             if match.group(3) != "00000001"]
            detected = ("BIST FAIL" in fault_text and len(fault_failing) == 1
                        and fault_failing[0][4] == "1"
                        and fault_failing[0][5] == case_fault["address"])
            fault_check = (case_fault["text"], fault_text, fault_failing, detected)
            say(PREFIX, f"fault {'detected' if detected else 'MISSED'}: "
                        + ", ".join(f"slice {f[0]} memory {f[1]} {f[2]}" for f in fault_failing))
            passed = passed and detected

        verdict = "PASS" if passed else "FAIL"
        write_record(arguments.record, netlist_text, text, results, verdict, compile_seconds,
                     run_seconds, fault["text"] if fault else None, arguments.seed, fault_check)
        summary = (f"{len(results)} macros read, {len(failing)} failing"
                   + "".join(f"; slice {s} memory {m} first fails at {a}"
                             for s, m, _, _, f, a in failing[:4] if f == "1")
                   + (f"; fault case {'detected' if fault_check[3] else 'missed'}"
                      if fault_check else "")
                   + f", {run_seconds:.0f} s of simulation")
        finish(PREFIX, passed, summary)

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
