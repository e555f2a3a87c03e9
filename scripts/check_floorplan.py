#!/usr/bin/env python3
# Floorplan check against the project's targets

import argparse
import pathlib
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = pathlib.Path(__file__).resolve().parent.parent

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
CHAIN_LIMIT = 400
CHANNEL_LIMIT = 12.0
MACROS = {"lvc_slice": "ram_128x64_1r1w", "lvc_top": "lvc_slice"}
TOP_LAYER = {"lvc_slice": "M5", "lvc_top": "M7"}
SUPPLY_LAYER = {"lvc_slice": "M5", "lvc_top": "M9"}
PIN_LAYERS = {"lvc_slice": {"M4", "M5"}, "lvc_top": {"M4", "M5", "M6", "M7"}}
PROBE_SPAN = 260.0

# Edge of each interface, by port name
SIDES = {
    "lvc_slice": [
        (r"clk|rst_n|(bcast|cfg|bist|ctl|scan)_.*", "west"),
        (r"(evt|rpt)_.*", "east"),
    ],
    "lvc_top": [
        (r"clk|rst_n|probe_.*", "west"),
        (r"viol_.*|stop_req", "east"),
        (r"(reg|scan)_.*", "south"),
    ],
}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
        if not condition:
            self.failures += 1


def settings(path):
    """Read the plain 'export NAME = value' lines of a flow configuration."""
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        print(f"check_floorplan: reading {arguments.odb}")
        odb.read_db(db, str(arguments.odb))
    else:
        for lef in arguments.lef:
            print(f"check_floorplan: reading {lef}")
            odb.read_lef(db, str(lef))
        print(f"check_floorplan: reading {arguments.def_file}")
        odb.read_def(db.getTech(), str(arguments.def_file))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("check_floorplan: no design in the input")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
            return "inside", box
    return "unplaced", None


def check_utilization(check, block):
    area = {"cells": 0, "macros": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if re.match(r"(FILLER|DECAP)", name):
            continue
        size = master.getWidth() * master.getHeight()
        area["macros" if master.getType() == "BLOCK" else "cells"] += size
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    utilization = 100.0 * (area["cells"] + area["macros"]) / core_area
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% (target {UTILIZATION:.0f} +/- "
                 f"{UTILIZATION_TOLERANCE:.0f})")


def check_macros(check, block, level, config):
    macro_master = MACROS[level]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_master]
    check.expect(len(macros) == 8, f"{len(macros)} instances of {macro_master} (expected 8)")
    core = block.getCoreArea()
    if level == "lvc_slice":
        halo_x = round(float(config.get("MACRO_ROWS_HALO_X", "0")) * block.getDbUnitsPerMicron())
        halo_y = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * block.getDbUnitsPerMicron())
        check.expect(halo_x > 0 and halo_y > 0, f"macro keep-out {microns(block, halo_x)} x "
                     f"{microns(block, halo_y)} um")
        cells = [inst for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK"]
        for inst in macros:
            name = inst.getName()
            box = inst.getBBox()
            check.expect(inst.getOrient() in ("R0", "MY"), f"{name} orientation {inst.getOrient()}")
            kind = re.search(r"_(tag|queue)_mem", name)
            if kind and kind.group(1) == "tag":
                check.expect(box.yMax() == core.yMax(), f"{name} flush with the north core edge")
            elif kind:
                check.expect(box.yMin() == core.yMin(), f"{name} flush with the south core edge")
            else:
                check.expect(False, f"{name} is neither a tag memory nor an age queue")

            # Hold the keep-out free of rows and cells
            left, right = box.xMin() - halo_x, box.xMax() + halo_x
            bottom, top = box.yMin() - halo_y, box.yMax() + halo_y
            intruders = [c.getName() for c in cells
                         if c.getBBox().xMax() > left and c.getBBox().xMin() < right
                         and c.getBBox().yMax() > bottom and c.getBBox().yMin() < top]
            rows = [r for r in block.getRows()
                    if r.getBBox().xMax() > left and r.getBBox().xMin() < right
                    and r.getBBox().yMax() > bottom and r.getBBox().yMin() < top]
            check.expect(not intruders and not rows,
                         f"{name} keep-out holds {len(intruders)} cells and {len(rows)} rows")
    else:
        # Stand the slices in one column, all alike, with narrow channels
        orientations = {inst.getOrient() for inst in macros}
        check.expect(len(orientations) == 1, f"slice orientations {sorted(orientations)}")
        lefts = {inst.getBBox().xMin() for inst in macros}
        check.expect(len(lefts) == 1, "slices in one column")
        boxes = sorted((inst.getBBox() for inst in macros), key=lambda b: b.yMin())
        cells = [inst for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK"]
        for lower, upper in zip(boxes, boxes[1:]):
            channel = microns(block, upper.yMin() - lower.yMax())
            check.expect(0 <= channel <= CHANNEL_LIMIT,
                         f"channel {channel:.2f} um (at most {CHANNEL_LIMIT:.0f})")

            # Hold the channel free of rows and cells
            left = min(lower.xMin(), upper.xMin())
            right = max(lower.xMax(), upper.xMax())
            bottom, top = lower.yMax(), upper.yMin()
            intruders = [c.getName() for c in cells
                         if c.getBBox().xMax() > left and c.getBBox().xMin() < right
                         and c.getBBox().yMax() > bottom and c.getBBox().yMin() < top]
            rows = [r for r in block.getRows()
                    if r.getBBox().xMax() > left and r.getBBox().xMin() < right
                    and r.getBBox().yMax() > bottom and r.getBBox().yMin() < top]
            check.expect(not intruders and not rows,
                         f"channel at {microns(block, bottom):.2f} um holds {len(intruders)} "
                         f"cells and {len(rows)} rows")


def check_pins(check, block, level):
    wrong = []
    layers = set()
    supply_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        side, box = pin_side(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_layers.update(b.getTechLayer().getName() for b in pin.getBoxes())
            continue
        if box is not None:
            layers.add(box.getTechLayer().getName())
        expected = [edge for pattern, edge in SIDES[level] if re.fullmatch(pattern, name)]
        if not expected or expected[0] != side:
            wrong.append(f"{name} on {side}")
    check.expect(not wrong, f"pins on their interface's edge ({len(wrong)} misplaced"
                 f"{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    check.expect(layers <= PIN_LAYERS[level], f"signal pins on {sorted(layers)}")
    check.expect(supply_layers == {SUPPLY_LAYER[level]}, f"supply pins on {sorted(supply_layers)}")
    if level == "lvc_top":
        die = block.getDieArea()
        middle = (die.yMin() + die.yMax()) / 2
        span = [pin_side(block, b)[1] for b in block.getBTerms()
                if re.fullmatch(r"probe_.*|clk", b.getName())]
        low = min(box.yMin() for box in span if box is not None)
        high = max(box.yMax() for box in span if box is not None)
        check.expect(microns(block, high - low) <= PROBE_SPAN
                     and low < middle < high,
                     f"probe pins over {microns(block, high - low):.1f} um of the west edge")


def check_layers(check, level, config):
    layer = config.get("MAX_ROUTING_LAYER", "")
    check.expect(layer == TOP_LAYER[level], f"MAX_ROUTING_LAYER {layer or 'unset'} "
                 f"(expected {TOP_LAYER[level]})")


def check_chains(check, block, level, config, path):
    if not path.exists():
        check.expect(False, f"chain file {path} is missing")
        return
    lengths = {}
    chained = set()
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            current = fields[1]
            lengths[current] = 0
        elif fields[0] == "flop" and current is not None:
            lengths[current] += 1
            chained.add(fields[3])
    expected = 0
    for entry in config.get("SCAN_CHAIN_PORTS", "").split():
        _, first, last = entry.split(":")
        expected += int(last) - int(first) + 1
    check.expect(expected > 0 and len(lengths) == expected,
                 f"{len(lengths)} scan chains (expected {expected})")
    longest = max(lengths.values(), default=0)
    check.expect(0 < longest <= CHAIN_LIMIT, f"longest chain {longest} flops (at most {CHAIN_LIMIT})")
    flops = {inst.getName() for inst in block.getInsts()
             if re.match(r"(SDF|DFF)", inst.getMaster().getName())}
    check.expect(flops == chained, f"{len(flops - chained)} of {len(flops)} flops outside the chains, "
                 f"{len(chained - flops)} chained names not in the design")


def main():
    parser = argparse.ArgumentParser(description="Check a placed floorplan against the targets.")
    parser.add_argument("level", choices=sorted(MACROS))
    parser.add_argument("--odb", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--lef", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--config", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path)
    arguments = parser.parse_args()

    # Run under OpenROAD's Python, which has the database module
    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", __file__] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    build = ROOT / "build" / "flow" / arguments.level / "results"
    if not arguments.def_file and not arguments.odb:
        arguments.odb = build / "3_place.odb"
    config_path = arguments.config or ROOT / "flow" / arguments.level / "config.mk"
    chains = arguments.chains or build / "scan_chains.txt"
    for path in [config_path] + ([arguments.odb] if arguments.odb else [arguments.def_file] + arguments.lef):
        if not path.exists():
            sys.exit(f"check_floorplan: {path} is missing")
    print(f"check_floorplan: reading {config_path}")
    config = settings(config_path)

    block = load(arguments)
    check = Check()
    if arguments.level == "lvc_slice":
        check_utilization(check, block)
    check_macros(check, block, arguments.level, config)
    check_pins(check, block, arguments.level)
    check_layers(check, arguments.level, config)
    if arguments.level == "lvc_slice" or "SCAN_CHAIN_PORTS" in config:
        check_chains(check, block, arguments.level, config, chains)

    if check.failures:
        print(f"check_floorplan: FAIL ({check.failures} checks)")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
