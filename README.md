# Crenelo-LVC

Crenelo-LVC is the liveness assertion checker of an emulator's checker ASIC. It takes one 512-bit
probe vector per emulated cycle, evaluates 32 masked-compare predicates on it, and checks 32 tagged
eventually and until properties in eight identical hardened slices (`lvc_slice`) under one top
(`lvc_top`). It returns violation records and a stop request, and it counts triggers, discharges
and violations with carry-shower adder trees. It is built in ASAP7 for 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks. Each slice holds four property
units with two 128 x 64 two-port SRAM macros each, 64 macros in all.

![lvc_slice after global placement](runs/images/lvc_slice_place.png)

**Status: not signed off.** Both levels meet the placement target. The slice is taken through
clock tree and detailed routing with no DRC fault; its routed ECO, GDS, hand-off views and full
sign-off run are not finished. The top is taken through its clock tree; its routing, GDS and full
sign-off run are the next work. `signoff/pending` lists the open items, with their figures. CI
(`make ci`) passes in a fresh checkout in about 18 minutes on five threads.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice setup at placement (SS, 5% derates, 30 ps) | WNS no worse than -50 ps | +4.2 ps | `runs/2026-12-24-slice-place.rst` |
| Top setup at placement | WNS no worse than -50 ps | +5.1 ps in every mode | `runs/2026-12-24-top-place.rst` |
| Slice after detailed routing (SS setup, FF hold) | met | setup -22.3 ps, hold -4.1 ps at 4 endpoints, 0 DRC, no overflow | `runs/2026-12-24-slice-place.rst` |
| Slice insertion delay (plan's split) | 220 ps | 277.8 ps at SS, late derates, after routing (open) | `runs/2026-12-24-slice-place.rst` |
| Top insertion delay | 595 ps from the `clk` port | 667.8 ps at its own flops after its clock tree (open) | `runs/2026-12-24-top-place.rst` |
| Slice utilization | 54% | 54.0% placed, 56.5% routed | `runs/2026-12-24-slice-place.rst` |
| Slice outline | about 2:1 | 233.28 x 114.48 um core (2.04:1) | `runs/2026-12-23-slice-synth.rst` |
| Slice cells | plan 26,000, ceiling 52,000 | 66,378 synthesised, 76,017 routed | `runs/2026-12-23-slice-synth.rst` |
| Top channels | at most 12 um | 10.8 um, no rows or cells in them | `runs/2026-12-24-flat.rst` |
| SLVT share | at most 35% of cells | 20.1% (routed slice), 12.5% (placed top), 20.2% whole design | `runs/2026-12-24-flat.rst` |
| Scan chains | at most 400 flops | 32 chains of about 348 per slice; shift simulation passes on the routed slice and the top after its clock tree | `runs/2026-12-24-sim-scan.rst` |
| Allocations per cycle | at least 32 | 32.00 | `runs/2026-12-24-bench.rst` |
| Retirements per cycle | at least 32 | 32.00 | `runs/2026-12-24-bench.rst` |
| Stop latency | at most 10 cycles | 8 | `runs/2026-12-24-bench.rst` |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `runs/2026-12-24-bench.rst` |
| Coverage | 90% of lines and branches | 100% (1,087 lines, 392 branches) | `runs/2026-12-24-bench.rst` |
| No unknown control output after reset | four-state RTL simulation | passes | `runs/2026-12-24-sim-xcheck.rst` |
| BIST on the netlist | every macro passes, a fault is found | 64 of 64 pass on the top after its clock tree with routed slices; the fault run reports slice 4, memory 4, address 85 | `runs/2026-12-24-sim-bist.rst` |
| Flat timing across both levels | 610 ps top, 200 ps slice | routed slice under the placed top: 54 paths over 610 ps, 40 over 200 ps (open) | `runs/2026-12-24-flat.rst` |
| Skew, IR drop, full sign-off | 100 ps, 2% per rail, SIGNOFF PASS | not run yet | |

Figures that depend on the SRAM abstract are estimates: the project generates the macro's views
from the platform's single-port fakeram figures.

## Using the repository

The test command, which CI runs (`.ci/run`):

    make ci

It checks the reference model and the macro views, runs `signoff run signoff/lvc_top.toml --only
lock,design,bench,coverage,mutants`, and beside it takes the slice through global placement,
holds the placed slice to the floorplan and scan targets (`scripts/check_floorplan.py`, with its
bad inputs for both levels), synthesises the top, and runs `signoff run --early` on both levels.
The RTL is frozen from this landing on: coverage runs in CI. Other targets:

| Target | Does |
|---|---|
| `make bench` | lock, design rules, the twelve bench runs and mutants |
| `make views` | regenerates the SRAM views in `views/` from `flow/macros/ram_gen.py` |
| `make cases` | regenerates the directed cases in `tests/cases/` from the reference model |
| `make slice-place`, `make slice-report` | the slice through placement, with its reports |
| `make top-place`, `make top-report` | the top through placement |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final` | the slice's back end, each stage from the database the one before saved |
| `make slice-views` | the slice's LEF and Liberty per corner, each corner in a session of its own (`LVC_VIEW_SOURCE`, default `6_final`) |
| `make sim-scan`, `sim-xcheck`, `sim-bist`, `sim-bad` | scan shift, four-state reset and netlist BIST simulations, and each on its bad input (`SIM_STAGE`) |
| `make signoff` | both levels from a clean checkout, the sign-off command at both, and the project's scripts; it goes on past a failing step. The top's clock tree and routing are not make stages yet, so the top's sign-off run fails on its missing final database |
| `make handoff` | each level's GDS, netlist, SPEF and SDC and the slice's LEF and Liberty per corner, in `build/handoff` |
| `make flat-timing`, `clock-insertion`, `targets-report`, `scripts-bad` | flat timing and clock insertion across both levels, the targets sign-off does not measure, and each on its bad input |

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
