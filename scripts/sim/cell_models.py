#!/usr/bin/env python3
"""ASAP7 cell models from Liberty"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_common import CLOCK_GATE_MODEL, SRAM_MODEL, SimError, main_guard, run, say  # noqa: E402

PREFIX = "cell_models"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FAMILIES = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
NOT_CELLS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
             "supply0", "supply1", "tri"}


def liberty_files():
    """The typical-corner Liberty of every family and threshold voltage"""
    files = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise SimError(f"no TT Liberty for {family} {threshold} in {LIBRARY_DIR}")
            files.append(found[0])
    return files


def netlist_cells(netlists):
    """Masters instantiated in the netlists, less the modules that they define"""
    used = set()
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = instance.match(line)
                if not match:
                    continue
                if match.group(1) == "module":
                    defined.add(match.group(2))
                elif match.group(1) not in NOT_CELLS:
                    used.add(match.group(1))
    return used - defined


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def buffer_clock(module):
    """One process per clock edge, clocked through a buffer of the cell's own"""
    process = re.compile(r"^  always @\((posedge|negedge) (\w+)\)\n    (\S+) <= (\S+);\n", re.M)
    groups = {}
    for match in process.finditer(module):
        groups.setdefault(match.group(1, 2), []).append(match.group(3, 4))
    if not groups:
        return module
    clocks = sorted({clock for _, clock in groups})
    blocks = "".join(f"  wire {clock}_buffered;\n  buf ({clock}_buffered, {clock});\n"
                     for clock in clocks)
    blocks += "".join(f"  always @({edge} {clock}_buffered) begin\n"
                      + "".join(f"    {target} <= {source};\n" for target, source in assignments)
                      + "  end\n"
                      for (edge, clock), assignments in groups.items())
    return process.sub("", module).replace("endmodule\n", blocks + "endmodule\n")


def write_models(netlists, output, extra_models):
    """Write the models of every cell the netlists use; fail on one with no model"""
    output.parent.mkdir(parents=True, exist_ok=True)
    used = netlist_cells(netlists)
    provided = set()
    for model in extra_models:
        provided |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    used -= provided

    # Translate the Liberty functions with Yosys. Cells whose outputs have no function
    # (the clock gates, with a statetable) are left out here and come from their own model.
    script = output.with_suffix(".ys")
    derived = output.with_suffix(".all.v")
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    lines.append(f"write_verilog -noattr {derived}")
    script.write_text("\n".join(lines) + "\n")
    say(PREFIX, f"translating {len(lines) - 1} Liberty files with yosys")
    run(["yosys", "-q", "-s", script], output.with_suffix(".log"), 600)
    modules = split_modules(derived.read_text())

    # Keep the used cells; physical-only cells have no pins and get empty modules. Each
    # flop takes its clock through a buffer of its own, because Icarus needs time quadratic
    # in the fanout to compile a net that clocks many processes, and before the clock tree
    # one net clocks every flop of the top and its slices.
    kept = []
    missing = []
    for cell in sorted(used):
        if cell in modules:
            kept.append(buffer_clock(modules[cell]))
        elif CLOCK_GATE.match(cell):
            # Other drives and threshold voltages of the clock gate share its function
            kept.append(f"module {cell}(GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                        f"  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                        f"endmodule\n")
        elif PHYSICAL_ONLY.match(cell):
            kept.append(f"module {cell}();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise SimError(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    header = (f"// Generated by scripts/sim/cell_models.py from the ASAP7 TT Liberty; do not edit.\n"
              f"// {len(kept)} cells\n`timescale 1ns/1ps\n")
    # Keep the file as it is when nothing changed, so that a Verilator build stays current
    text = header + "".join(kept)
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
    derived.unlink()
    say(PREFIX, f"{len(kept)} cell models in {output}")
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    main_guard(PREFIX, lambda: write_models(arguments.netlists, arguments.out,
                                            [CLOCK_GATE_MODEL] + SRAM_MODEL))


if __name__ == "__main__":
    main()
