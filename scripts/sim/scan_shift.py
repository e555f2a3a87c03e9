#!/usr/bin/env python3
"""Scan shift simulation of the final netlists"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402
from sim_common import (BUILD, CLOCK_GATE_MODEL, FLOW, SIM_DIR, SRAM_MODEL, SimError,  # noqa: E402
                        finish, main_guard, netlist, require, run, say, verilog_name)

PREFIX = "sim-scan"
SLICES = 8
SLICE_PORTS = 32
CLOCK_INPUTS = {"clk", "reg_clk"}
SCAN_PORTS = {"scan_en", "scan_in", "scan_out"}


def read_chains(path):
    """Chains of a chain file: index -> list of (position, inverted, instance)"""
    chains = {}
    declared = {}
    current = None
    with open(require(path, "the flow writes it when it stitches the chains")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 4:
                current = int(fields[1])
                declared[current] = int(fields[3])
                chains[current] = []
            elif fields[0] == "flop" and len(fields) == 4 and current is not None:
                chains[current].append((int(fields[1]), int(fields[2]), fields[3]))
            else:
                raise SimError(f"{path}:{number}: unparsed line: {line.strip()}")
    for index, flops in chains.items():
        if len(flops) != declared[index] or [flop[0] for flop in flops] != list(range(len(flops))):
            raise SimError(f"{path}: chain {index} lists {len(flops)} flops out of order "
                           f"or against its length {declared[index]}")
    return chains


def module_ports(path, module):
    """Ports of one module of a netlist: name -> (direction, width)"""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^module\s+{module}\s*\(", line) is not None
                continue
            match = declaration.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports[name] = (direction, width)
            elif re.match(r"^\s*(wire|endmodule|\S+\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise SimError(f"no module {module} in {path}")
    return ports


def slice_instances(path):
    """The top's lvc_slice instances by slice number, from their names"""
    instances = {}
    pattern = re.compile(r"^\s*lvc_slice\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).lstrip("\\")
                numbers = re.findall(r"\d+", name)
                if len(numbers) != 1:
                    raise SimError(f"cannot tell the slice number of instance {name}")
                instances[int(numbers[0])] = name
    if sorted(instances) != list(range(SLICES)):
        raise SimError(f"expected slices 0 to {SLICES - 1} in {path}, found {sorted(instances)}")
    return instances


def write_dut(path, module, ports):
    """The instance of the level, with every other input held at 0"""
    lines = ["  // Instance under test; inputs other than clocks and scan are held at 0",
             f"  {module} dut ("]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCK_INPUTS:
            connections.append(f"    .{name}(clk)")
        elif name in SCAN_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({{{width}{{1'b0}}}})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lvc_slice", "lvc_top"], required=True)
    parser.add_argument("--stage", default="6_final", help="flow stage of the netlists")
    parser.add_argument("--top-stage", help="flow stage of the top, where it lags the slice")
    parser.add_argument("--netlist", type=Path, help="simulate this netlist of the level instead")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=5400)
    arguments = parser.parse_args()
    out = (arguments.out or BUILD / "scan" / arguments.level).resolve()
    top_stage = arguments.top_stage or arguments.stage
    stages = arguments.stage
    if arguments.level == "lvc_top" and top_stage != arguments.stage:
        stages = f"{top_stage}, slices at {arguments.stage}"

    def body():
        out.mkdir(parents=True, exist_ok=True)
        say(PREFIX, f"{arguments.level} at {stages}")

        # Find the netlists and the chains, each slice chain behind its own top ports
        slice_netlist = netlist("lvc_slice", arguments.stage)
        slice_chains = read_chains(FLOW / "lvc_slice/results/scan_chains.txt")
        if arguments.level == "lvc_slice":
            top_netlist = None
            dut_netlist = arguments.netlist or slice_netlist
            ports = {index: [(position, inverted, verilog_name(instance))
                             for position, inverted, instance in flops]
                     for index, flops in slice_chains.items()}
        else:
            top_netlist = arguments.netlist or netlist("lvc_top", top_stage)
            dut_netlist = top_netlist
            top_chains = read_chains(FLOW / "lvc_top/results/scan_chains.txt")
            ports = {index: [(position, inverted, verilog_name(instance))
                             for position, inverted, instance in flops]
                     for index, flops in top_chains.items()}
            instances = slice_instances(top_netlist)
            for number, instance in instances.items():
                for chain, flops in slice_chains.items():
                    ports[SLICE_PORTS * number + chain] = [
                        (position, inverted, f"{verilog_name(instance)}.{verilog_name(name)}")
                        for position, inverted, name in flops]
        netlists = [dut_netlist] if top_netlist is None else [dut_netlist, slice_netlist]
        dut_ports = module_ports(dut_netlist, arguments.level)
        width = dut_ports["scan_in"][1]
        if sorted(ports) != list(range(width)):
            unchained = sorted(set(range(width)) - set(ports))
            raise SimError(f"scan_in[{width - 1}:0] has no chain in the chain files at "
                           f"{unchained[:10]}")
        lengths = [len(ports[index]) for index in range(width)]
        say(PREFIX, f"{width} chains of {min(lengths)} to {max(lengths)} flops, "
                    f"{sum(lengths)} flops in all")

        # Write the models, the instance, the pattern and the flop checks
        models = write_models(netlists, out / "cells.v", [CLOCK_GATE_MODEL] + SRAM_MODEL)
        write_dut(out / "scan_dut.vh", arguments.level, dut_ports)
        cycles = max(lengths) + 64
        generator = random.Random(arguments.seed)
        digits = (width + 3) // 4
        with open(out / "pattern.hex", "w") as handle:
            for _ in range(cycles):
                handle.write(f"{generator.getrandbits(width):0{digits}x}\n")
        (out / "lengths.hex").write_text("".join(f"{length:08x}\n" for length in lengths))
        with open(out / "scan_flops.vh", "w") as handle:
            for index in range(width):
                for position, inverted, path in ports[index]:
                    handle.write(f"    check_flop({index}, {position}, {inverted}, dut.{path}.QN);\n")

        # Compile and run in Icarus, four-state, so that a broken chain shows as unknown
        sources = [require(path) for path in SRAM_MODEL] + [CLOCK_GATE_MODEL, models] + netlists
        image = out / "scan.vvp"
        say(PREFIX, f"compiling {', '.join(str(path.name) for path in netlists)} with iverilog")
        _, seconds = run(["iverilog", "-g2012", "-I", out, f"-DSCAN_PORTS={width}",
                          f"-DSCAN_CYCLES={cycles}", "-s", "lvc_scan_tb", "-o", image]
                         + sources + [SIM_DIR / "scan_tb.v"],
                         out / "compile.log", arguments.timeout)
        say(PREFIX, f"compiled in {seconds:.0f} s; shifting {cycles} cycles at 100 MHz")
        text, seconds = run(["vvp", "-n", image], out / "scan.log", arguments.timeout,
                            cwd=out, echo="scan:")
        failures = [line for line in text.splitlines() if line.startswith("FAIL")]
        for line in failures[:40]:
            print(line)

        # Judge by the bench's verdict and by its counts
        compared = re.search(r"scan: (\d+) scan_out bits compared, (\d+) ports failed", text)
        flops = re.search(r"scan: (\d+) flops compared", text)
        expected_bits = sum(cycles - length + 1 for length in lengths)
        passed = ("SCAN PASS" in text and not failures and compared and flops
                  and int(compared.group(1)) == expected_bits
                  and int(flops.group(1)) == sum(lengths))
        summary = (f"{arguments.level} at {stages}: {width} chains, {sum(lengths)} flops, "
                   f"longest {max(lengths)}, {seconds:.0f} s of simulation")
        if passed:
            finish(PREFIX, True, summary)
        failed_ports = compared.group(2) if compared else "?"
        finish(PREFIX, False, f"{summary}; {failed_ports} ports and {len(failures)} "
                              f"lines failed, see {out / 'scan.log'}")

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
