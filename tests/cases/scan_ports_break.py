#!/usr/bin/env python3
"""Writes a slice netlist with two faults for the scan port proof's bad-input test

The flop that scan_in[5] reaches gets its SI and D connections swapped, so that scan_in[5]
reaches a functional data input; the flop that scan_in[9] reaches gets its SE from the net
on its own D pin, not from scan_en.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "sim"))
from scan_ports import Level  # noqa: E402
from sim_common import netlist  # noqa: E402


def reached_flop(level, port):
    errors = []
    reached = level.forward(port, errors, port)
    if errors or len(reached) != 1:
        sys.exit(f"scan_ports_break: {port} does not reach one flop: {errors[:3]}")
    return reached[0][0]


def rewire(text, name, changes):
    """Change pin connections of one instance: changes maps pin -> new net"""
    escaped = re.escape(name)
    pattern = re.compile(rf"(\n\s*\w+\s+\\?{escaped}\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_ports_break: instance {name} not found")
    body = match.group(2)
    for pin, net in changes.items():
        body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
        if count != 1:
            sys.exit(f"scan_ports_break: {name} has {count} {pin} connections")
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    source = netlist("lvc_slice", arguments.stage)
    level = Level(source, "lvc_slice", {})
    text = source.read_text()
    first = reached_flop(level, "scan_in[5]")
    pins = level.instances[first][1]
    text = rewire(text, first, {"SI": pins["D"], "D": pins["SI"]})
    second = reached_flop(level, "scan_in[9]")
    text = rewire(text, second, {"SE": level.instances[second][1]["D"]})
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"scan_ports_break: SI and D swapped on {first}, SE from D on {second}")


if __name__ == "__main__":
    main()
