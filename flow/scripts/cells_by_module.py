#!/usr/bin/env python3
# Cell count by module from the synthesis statistics

import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cells_by_module.py synth_stat.txt")
    text = open(sys.argv[1]).read()

    if "=== design hierarchy ===" not in text:
        sys.exit("cells_by_module: no design hierarchy in the statistics")
    sections, hierarchy = text.split("=== design hierarchy ===", 1)
    blocks = hierarchy.split("Count including submodules.")

    # Sum each module's own cells, leaving out its submodules
    cell_line = re.compile(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\w+_ASAP7_75t_\w+|ram_\w+)$")
    groups = defaultdict(lambda: [0, 0, 0.0, 0])
    for section in re.split(r"^=== ", sections, flags=re.M)[1:]:
        name = section.split(" ===", 1)[0].strip().lstrip("\\")
        base = name.split("$")[0]
        groups[base][0] += 1
        for line in section.splitlines():
            match = cell_line.match(line)
            if match:
                groups[base][1] += int(match.group(1))
                groups[base][2] += float(match.group(2))
                if re.match(r"(DFF|SDF)", match.group(3)):
                    groups[base][3] += int(match.group(1))
    top_count = sum(value[1] for value in groups.values())
    top = re.search(r"Chip area for top module '\\(\S+)': ([\d.]+)", text)
    top_area = float(top.group(2)) if top else sum(value[2] for value in groups.values())

    # Flatten the cell list of the whole design
    types = defaultdict(int)
    for line in blocks[-1].splitlines():
        match = re.match(r"^\s+(\d+)\s+\S+\s+(\w+_ASAP7_75t_(L|R|SL))$", line)
        if match:
            types[match.group(2)] += int(match.group(1))
    cells = sum(types.values())
    flops = sum(n for name, n in types.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(n for name, n in types.items() if name.startswith("ICG"))
    vt = defaultdict(int)
    for name, n in types.items():
        vt[name.rsplit("_", 1)[1]] += n

    print(f"{'module':28} {'instances':>9} {'cells':>8} {'flops':>7} {'area um2':>10}")
    for name, (instances, count, area, flop_count) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{name:28} {instances:9d} {count:8d} {flop_count:7d} {area:10.1f}")
    print(f"{'total':28} {'':9} {top_count:8d} {'':7} {top_area:10.1f}")
    print()
    print(f"standard cells {cells}, flops {flops}, clock gates {gates}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * vt[flavour] / cells if cells else 0.0
        print(f"threshold voltage {flavour:2}: {vt[flavour]:7d} cells, {share:5.1f}%")


if __name__ == "__main__":
    main()
