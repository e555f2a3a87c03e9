# Crenelo-LVC

Crenelo-LVC is the liveness assertion checker of an emulator's checker ASIC. It takes one 512-bit
probe vector per emulated cycle, evaluates 32 masked-compare predicates on it, and checks 32 tagged
eventually and until properties in eight identical hardened slices (`lvc_slice`) under one top
(`lvc_top`). It returns violation records and a stop request, and it counts triggers, discharges
and violations with carry-shower adder trees. It is built in ASAP7 for 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks. Each slice holds four property
units with two 128 x 64 two-port SRAM macros each, 64 macros in all.

![lvc_slice after global placement](runs/images/lvc_slice_place.png)

**Status: not signed off.** Both levels are taken through placement (the trial netlist). Clock
tree, routing, GDS and the full sign-off run are the next work. `signoff/pending` lists the open
items that CI's checks see; every bench run passes. A full run of CI took about 50 minutes on
six threads.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at placement (SS, 5% derates, 30 ps) | WNS no worse than -50 ps | -33.4 ps | `runs/2026-12-23-slice-place.rst` |
| Top setup at placement | WNS no worse than -50 ps | -1,117 ps, open (unbuffered scan-out wires) | `runs/2026-12-23-top-place.rst` |
| Slice utilization | 54% | 53.8% to 54.0% | `runs/2026-12-23-slice-place.rst` |
| Slice outline | about 2:1 | 233.28 x 114.48 um core (2.04:1) | `runs/2026-12-23-slice-synth.rst` |
| Slice cells | plan 26,000, ceiling 52,000 | 66,378 synthesised, 68,533 placed | `runs/2026-12-23-slice-synth.rst` |
| SLVT share | at most 35% of cells | 21.5% (slice), 15.5% (top) | placement runs |
| Scan chains | at most 400 flops | 32 chains of about 348 per slice | `runs/2026-12-23-slice-synth.rst` |
| Allocations per cycle | at least 32 | 32.00 | `runs/2026-12-23-bench.rst` |
| Retirements per cycle | at least 32 | 32.00 | `runs/2026-12-23-bench.rst` |
| Stop latency | at most 10 cycles | 8 | `runs/2026-12-23-bench.rst` |
| Mutants caught | 85% of 30, 70% of 20 | 73% of 30 (open), 80% of 20 | `runs/2026-12-23-bench.rst` |
| Insertion delay, skew, IR drop, flat timing, hold, BIST on the netlist | 595 ps, 100 ps, 2%, ... | not run yet | |

Figures that depend on the SRAM abstract are estimates: the project generates the macro's views
from the platform's single-port fakeram figures.

## Using the repository

The test command, which CI runs (`.ci/run`):

    make ci

It checks the reference model and the macro views, runs `signoff run signoff/lvc_top.toml --only
lock,design,bench,mutants`, takes the slice through global placement, holds the placed slice to
the floorplan and scan targets (`scripts/check_floorplan.py`), synthesises the top, and runs
`signoff run --early` on both levels. Other targets:

| Target | Does |
|---|---|
| `make bench` | lock, design rules, the twelve bench runs and mutants |
| `make views` | regenerates the SRAM views in `views/` from `flow/macros/ram_gen.py` |
| `make cases` | regenerates the directed cases in `tests/cases/` from the reference model |
| `make slice-place`, `make slice-report` | the slice through placement, with its reports |
| `make top-place`, `make top-report` | the top through placement |

Link `build/` to a folder under `/var/cache` before a long run, since the flow's databases are
large.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator 5 | the testbench |
| Icarus Verilog | four-state checks |
| Python 3 | the reference model, the case generator, the macro generator and the floorplan check |

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the SystemVerilog design, one module per file |
| `views/` | generated SRAM abstract and model (from `flow/macros/ram_gen.py`) |
| `model/` | the Python reference model and the case generator |
| `tb/` | the self-checking testbench |
| `tests/cases/` | test inputs the project writes |
| `constraints/` | SDC for both levels, all modes |
| `flow/` | ORFS configuration and hooks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | the runs table and a record of each run that decided something |
