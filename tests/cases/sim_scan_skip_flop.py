#!/usr/bin/env python3
"""Slice netlist with one scan flop left out of its chain"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "sim"))
from scan_shift import read_chains  # noqa: E402
from sim_common import FLOW, netlist, verilog_name  # noqa: E402

# Feed flop 100 of chain 5 from the net that feeds flop 99, so that flop 99 drops out of
# the chain and the chain is one flop shorter than its file says
CHAIN = 5
POSITION = 100


def scan_input(text, instance):
    block = re.search(re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not block:
        sys.exit(f"sim_scan_skip_flop: no instance {instance.strip()}")
    connection = re.search(r"\.SI\(([^()]*)\)", block.group(1))
    return block, connection


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    chains = read_chains(FLOW / "lvc_slice/results/scan_chains.txt")
    text = netlist("lvc_slice", arguments.stage).read_text()
    skipped = verilog_name(chains[CHAIN][POSITION - 1][2])
    target = verilog_name(chains[CHAIN][POSITION][2])
    _, source = scan_input(text, skipped)
    block, connection = scan_input(text, target)
    start = block.start(1) + connection.start(1)
    end = block.start(1) + connection.end(1)
    print(f"sim_scan_skip_flop: {target.strip()} SI from {connection.group(1)} to {source.group(1)}, "
          f"leaving out {skipped.strip()}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text[:start] + source.group(1) + text[end:])


if __name__ == "__main__":
    main()
