#!/usr/bin/env python3
# Slice outline from the synthesized area

import argparse
import math
import re

UTILIZATION = 0.54
ASPECT = 2.0
# A scan flop (SDFHx1, 0.3645 um2) is larger than the plain flop it replaces (DFFHQNx1, 0.2916 um2)
SCAN_GROWTH = 0.3645 - 0.2916
# Taps at a 25 um distance took 0.37% of the core on the first floorplan
TAP_SHARE = 0.0037
MACRO_AREA = 19.008 * 30.240
# Rows are 0.270 um and M4 tracks 0.048 um, so heights are multiples of 2.160 um. Sites are
# 0.054 um and M5 tracks 0.048 um, so widths are multiples of 0.432 um.
HEIGHT_GRID = 2.160
WIDTH_GRID = 0.432
MARGIN = 2.160


def main():
    parser = argparse.ArgumentParser(description="Size the slice outline.")
    parser.add_argument("stat", help="synth_stat.txt of the slice")
    arguments = parser.parse_args()
    text = open(arguments.stat).read()

    # Read the synthesized areas
    total = float(re.search(r"Chip area for top module '\\\S+': ([\d.]+)", text).group(1))
    hierarchy = text.split("=== design hierarchy ===", 1)[1].split("Count including submodules.")[-1]
    macros = flops = 0
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", hierarchy, flags=re.M):
        if name == "ram_128x64_1r1w":
            macros += int(count)
        elif re.match(r"DFF", name):
            flops += int(count)
    macro_area = macros * MACRO_AREA
    cell_area = total - macro_area
    scan_area = flops * SCAN_GROWTH

    # Size the core and round it to the grid
    core = (cell_area + scan_area + macro_area) / (UTILIZATION - TAP_SHARE)
    height = round(math.sqrt(core / ASPECT) / HEIGHT_GRID) * HEIGHT_GRID
    width = round(core / height / WIDTH_GRID) * WIDTH_GRID
    taps = TAP_SHARE * width * height
    utilization = (cell_area + scan_area + taps + macro_area) / (width * height)

    print(f"cells {cell_area:.1f} um2, scan growth {flops} x {SCAN_GROWTH:.4f} = {scan_area:.1f} um2")
    print(f"macros {macros} x {MACRO_AREA:.1f} = {macro_area:.1f} um2, taps about {taps:.1f} um2")
    print(f"core {core:.0f} um2 at {UTILIZATION:.0%}, rounded to {width:.3f} x {height:.3f} um "
          f"({utilization:.1%})")
    print(f"export DIE_AREA = 0 0 {width + 2 * MARGIN:.3f} {height + 2 * MARGIN:.3f}")
    print(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {width + MARGIN:.3f} {height + MARGIN:.3f}")


if __name__ == "__main__":
    main()
