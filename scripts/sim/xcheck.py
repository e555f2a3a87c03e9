#!/usr/bin/env python3
"""Four-state reset check of lvc_top"""

import argparse
import re
from pathlib import Path

from sim_common import (BUILD, CLOCK_GATE_MODEL, ROOT, SELECT_MODEL, SIM_DIR, SRAM_MODEL, SimError,
                        design_files, finish, main_guard, require, run, say)

PREFIX = "sim-xcheck"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=BUILD / "xcheck")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="simulate FILE in place of the design file RTL")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    def body():
        arguments.out.mkdir(parents=True, exist_ok=True)

        # Collect the sources, with any replacement
        sources = design_files()
        for entry in arguments.replace:
            original, replacement = entry.split("=", 1)
            original = (ROOT / original).resolve()
            if original not in sources:
                raise SimError(f"{original} is not a design file")
            sources[sources.index(original)] = require(Path(replacement).resolve())
            say(PREFIX, f"simulating {replacement} in place of {original.relative_to(ROOT)}")
        sources = [require(path) for path in SRAM_MODEL + [CLOCK_GATE_MODEL, SELECT_MODEL] + sources]
        sources.append(require(SIM_DIR / "xcheck_tb.sv"))

        # Compile and run in Icarus
        image = arguments.out / "xcheck.vvp"
        say(PREFIX, f"compiling {len(sources)} files with iverilog")
        _, seconds = run(["iverilog", "-g2012", "-gsupported-assertions", "-I", SIM_DIR,
                          "-s", "lvc_xcheck_tb", "-o", image] + sources,
                         arguments.out / "compile.log", arguments.timeout)
        say(PREFIX, f"compiled in {seconds:.0f} s; running")
        text, seconds = run(["vvp", "-n", image], arguments.out / "xcheck.log",
                            arguments.timeout, echo="xcheck:")
        for line in text.splitlines():
            if line.startswith("FAIL"):
                print(line)

        # Judge by the bench's own verdict line
        checked = re.search(r"xcheck: (\d+) cycles checked, (\d+) unknown samples", text)
        if "XCHECK PASS" in text and checked and int(checked.group(2)) == 0:
            finish(PREFIX, True, f"{checked.group(1)} clk cycles after reset, no unknown "
                                 f"control output, {seconds:.0f} s")
        unknown = checked.group(2) if checked else "?"
        finish(PREFIX, False, f"{unknown} unknown samples, see {arguments.out / 'xcheck.log'}")

    main_guard(PREFIX, body)


if __name__ == "__main__":
    main()
