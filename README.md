# Crenelo-LVC

Crenelo-LVC is the liveness assertion checker of an emulator's checker ASIC. It takes one 512-bit
probe vector per emulated cycle, evaluates 32 masked-compare predicates on it, and checks 32 tagged
eventually and until properties in eight identical hardened slices (`lvc_slice`) under one top
(`lvc_top`). It returns violation records and a stop request, and it counts triggers, discharges
and violations with carry-shower adder trees. It is built in ASAP7 for 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks. Each slice holds four property
units with two 128 x 64 two-port SRAM macros each, 64 macros in all.

![lvc_slice after global placement](runs/images/lvc_slice_place.png)

**Status: not signed off.** The RTL changed after the last sign-off (the overdue window's
effective bound, the beat that meets a clear, `BEAT_HI` writes among beats, the register
bridge's busy state during an abandoned access, one placed select cell per macro input and
the BIST hold off the read-data path). The slice of the current RTL passes the sign-off
command; the top of the current RTL has no final, and `make signoff` has not been run on
it. The layout that passed both levels' sign-off
(`SIGNOFF PASS`, slice 27 checks and top 29 checks, record "Top: the last routing markers;
slice: via stacks on the halo rails") is of the RTL at commit 60607f1, and its top database
came through stages that name nets and a jog of that route (`top-fix`, `top-narrow`,
`top-fix2`), which the default chain no longer runs.

On the current RTL, the bench's twelve runs, coverage (100% of lines and branches), the
mutant checks (the top's draw 26 of 30 over all modules and 18 of 20 in control logic, the
slice's 29 of 30 and 20 of 20) and the four-state reset check pass. The slice of the current
RTL passes its sign-off with the bench that has the solid-background BIST trials and the
`bounds_high` case (`signoff run signoff/lvc_slice.toml -j 5 --record`: `SIGNOFF PASS`, 27
checks, record "Both levels again from synthesis on a new build folder", section "Slice")
on the final from its second timing ECO (`5_7_timing`): setup +0.6 ps and hold +0.4 ps, no
slew miss, IR drop 0.67% VSS and 0.78% VDD, power 47.1 mW, utilization 58.5%. The rebuild
repeated every figure of the slice's layout before it. On that final,
`scripts/macro_test_logic.py --slice-only` finds one gate of test logic on every macro input
path and none on read data, and the slice's scan shift simulation passes (32 chains,
11,344 flops).

The top of the current RTL has no final. Its build folder was lost with the machine after
its second route (0 router violations, setup -117.9 ps and hold -78.9 ps on extracted wires)
and a timing ECO that its own guard stopped; the top was rebuilt from synthesis, and its
global route reads setup +1.3 ps and hold -33.9 ps with no overflow, after a last setup
repair without buffers that global routing now ends with. Its detailed route had not
finished when this was written. `make signoff` has not been run. CI (`make ci`) passes in a
fresh checkout in about 20 to 26 minutes on three threads.

## Targets and results

The figures of this table come from the runs it names. Rows on layouts name the RTL they
were laid out from: every layout before the record "Repairs of the overdue window, the
clear's beat and the register bridge, and a new slice layout" is of the RTL at or before
commit 60607f1.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice full sign-off on the current RTL | `SIGNOFF PASS` | `SIGNOFF PASS` on the final from `5_7_timing`, rebuilt from synthesis, with the bench's solid-background BIST trials and `bounds_high` case: setup +0.6 ps, hold +0.4 ps, no slew miss, drop 0.67% VSS and 0.78% VDD, power 47.1 mW, routing, drc, lvs, equivalence, gate-level bench (24 of 24), mutants (29 of 30) | `runs/2026-12-28-rebuild.rst` |
| Top of the current RTL, global route after the rebuild (`5_1_grt`) | setup and hold met | setup +1.3 ps (SS), hold -33.9 ps (FF, 1,145 endpoints, left to the routed ECOs), no overflow in the full route, insertion 572.7 ps | `runs/2026-12-28-rebuild.rst` |
| Slice on the current RTL (routed, threshold-voltage ECO, rail vias, two timing ECOs, final) | setup and hold met, no slew miss | flow: setup +0.5 ps (SS), hold -4.8 ps (FF) in the flow's mode, which reads the inputs 5 ps earlier than sign-off; no slew miss, 0 router violations, no overflow, utilization 58.5%, 80,116 cells | `runs/2026-12-27-repairs.rst` |
| Slice on the current RTL before its timing ECOs (final from `5_5_rail_vias`) | `SIGNOFF PASS` | `SIGNOFF FAIL`: hold -25.8 ps (FF, 6 endpoints), 30 slew misses, record; 25 checks pass | `runs/2026-12-27-repairs.rst` |
| Top on the current RTL, first route (`5_route`) | -- | 0 router violations (3 h 33 min, 10 threads, 33.9 GB), setup -136.9 ps (SS, register-file reads), hold -78.6 ps (FF, 1,739 endpoints), insertion 651.6 ps; drawn without the slices' macro grid (no slice supply pin connected) and set aside | `runs/2026-12-27-repairs.rst` |
| Top on the current RTL, first route after a timing ECO and a threshold-voltage ECO (`5_6_vt`) | setup and hold met | setup +12.7 ps (SS), hold -37.1 ps (FF, 59 register-file read registers without setup room); the final report stops on PSM-0069 (the slices off the grid); set aside | `runs/2026-12-28-top-grid.rst` |
| Slice on the RTL of commit 43e2690 (routed, threshold-voltage ECO) | setup and hold met, no slew miss | setup -7.7 ps (SS, `bcast_valid` port paths), hold +1.0 ps (FF), 30 slew misses on one net, no overflow, 0 router violations, utilization 58.3%, 79,872 cells (open) | `runs/2026-12-27-repairs.rst` |
| Test logic in front of the macros | at most one gate on an input path, none on read data | on that slice: 2 gates on each `csb0`, 1 on `dout1[57..63]` of the queue macros, 36 findings; on the routed slice of the current RTL: 1 on every input path (4,692 paths), 0 on read data (14,256 paths); the top's netlist not yet built | `runs/2026-12-27-repairs.rst` |
| Slice setup at placement (SS, 5% derates, 30 ps) | WNS no worse than -50 ps | +4.2 ps | `runs/2026-12-24-slice-place.rst` |
| Top setup at placement | WNS no worse than -50 ps | -184.3 ps on register-file reads in this rebuild (open); the bridge hook brings the tree's WNS to -65.4 ps, on slice 7's scan outputs | `runs/2026-12-24-top-route.rst` |
| Slice after routing and ECO (SS setup, FF hold) | met | setup +5.3 ps, hold +4.5 ps in sign-off, 0 DRC, no overflow | `runs/2026-12-24-slice-margins.rst` |
| Slice full sign-off, RTL of commit 60607f1 | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, on the final with the rail via stacks (`5_5_rail_vias`); setup +5.3 ps, hold +4.5 ps | `runs/2026-12-27-top-markers.rst` |
| Slice insertion delay (plan's split) | 220 ps | 279.1 ps at SS, late derates, after routing (open) | `runs/2026-12-24-slice-margins.rst` |
| Insertion and skew across both levels | 595 ps, 100 ps | 726.3 ps, 238.5 ps on the final from `5_13_fix` with both levels' sign-off parasitics (open); slice flops 526.6 to 609.4 ps, top flops 487.8 to 726.3 ps | `runs/2026-12-27-top-markers.rst` |
| Slice static drop | 0.8% per rail | VSS 0.69% (from 0.855%, with 21 via stacks added on the halo rails), VDD 0.793%, at the top's 972 feeds a rail | `runs/2026-12-27-top-markers.rst` |
| Slice power (workload, TT) | -- | 46.5 mW, macros at 3 mW each | `runs/2026-12-24-slice-margins.rst` |
| Slice utilization | 54% | 58.5% routed on the current RTL, 73,802 cells synthesised (open); 56.3% routed on the RTL of commit 60607f1 | `runs/2026-12-27-repairs.rst` |
| Slice outline | about 2:1 | 233.28 x 114.48 um core (2.04:1) | `runs/2026-12-23-slice-synth.rst` |
| Slice cells | plan 26,000, ceiling 52,000 | 70,945 synthesised, 75,277 routed; the size check passes | `runs/2026-12-24-slice-margins.rst` |
| Top channels | at most 12 um | 10.8 um, no rows or cells in them | `runs/2026-12-24-flat.rst` |
| SLVT share | at most 35% of cells | 21.3% (routed slice), 15.3% (top, slew split's final), 20.9% whole design | `runs/2026-12-26-top-slew-split.rst` |
| Scan chains | at most 400 flops | 32 chains of about 348 per slice, 275 chains of up to 361 at the top; shift simulation passes on the routed netlists of both levels (slew split's final) | `runs/2026-12-26-top-slew-split.rst` |
| Allocations per cycle | at least 32 | 32.00 | `runs/2026-12-24-bench.rst` |
| Retirements per cycle | at least 32 | 32.00 | `runs/2026-12-24-bench.rst` |
| Stop latency | at most 10 cycles | 8 | `runs/2026-12-24-bench.rst` |
| Mutants caught | 26 of 30, 14 of 20 | top's draw on the current RTL: 26 of 30, control 18 of 20 (11 and 94 proved equivalent by `make mutant-proofs`, which the command's proof leaves undecided); slice's draw on the current RTL: 29 of 30, 20 of 20 with the solid-background BIST trials and the `bounds_high` case (survivor 15, which needs 2^18 fairness events), from 27 of 30 and 19 of 20 | `runs/2026-12-27-repairs.rst` |
| Coverage | 90% of lines and branches | 100% (1,087 lines, 392 branches) | `runs/2026-12-24-bench.rst` |
| No unknown control output after reset | four-state RTL simulation | passes | `runs/2026-12-24-sim-xcheck.rst` |
| BIST on the netlist | every macro passes, a fault is found | 64 of 64 pass on the routed top (the fourth timing ECO's final, with its notch fill) with eight final slices; the fault case is found (slice 4, memory 4) | `runs/2026-12-26-sim-bist.rst` |
| Flat timing across both levels | 610 ps top, 200 ps slice | the final from `5_13_fix` and the slice with its rail via stacks, both with sign-off parasitics: func SS setup -42.9 ps (19 endpoints, slice 7's g_vector[0].vector_q[4]), hold passes at SS and FF (+4.7 ps); 238 paths over 610 ps (worst 766.1 ps), 2,031 over 200 ps (worst 249.4 ps); shift setup and hold pass (open) | `runs/2026-12-27-top-markers.rst` |
| Top routing, GDS, IR drop, full sign-off | no overflow, 1.2% per rail, SIGNOFF PASS | fifth route: global overflow 1, 0 router violations, GDS merged; full sign-off with the scan ports' setup false outside shift: `SIGNOFF FAIL` on crossings (the scan inputs into the slices, since listed) and two pending rows that no longer fail (removed); setup -47.5 ps (SS, 24 endpoints), hold -49.2 ps (FF), 255 slew misses; port skew, output setup, drc, routing, grid, ir (0.98%), lvs, macros pass | `runs/2026-12-25-top-timing-eco.rst` |
| Top after the timing ECO and the threshold-voltage ECO (`5_6_vt`) | SIGNOFF PASS | flow: setup -16.6 ps, hold +2.8 ps; sign-off stopped in drc: setup -16.6 ps (SS, 13 endpoints), hold -16.1 ps (FF, 253 probe inputs; TT and SS pass), 47 slew misses at SS, `reg_rst_n` buffered, routing fails on 452 spacing markers at the clock trunk (open) | `runs/2026-12-26-top-timing-eco-resistance.rst` |
| Top after the second timing ECO and threshold-voltage ECO (`5_8_vt`) | SIGNOFF PASS | flow: setup -12.0 ps, hold +8.8 ps; full sign-off: `SIGNOFF FAIL` on two stale pending rows (removed); setup -12.0 ps (SS, 1 endpoint), hold passes at every corner (+8.8 ps at FF), 50 slew misses at SS, routing and drc pass (open) | `runs/2026-12-26-top-trunk-width.rst` |
| Top after the narrowed jog and the marker nets' route (`5_13_fix`) | SIGNOFF PASS | `SIGNOFF PASS`, 29 checks: setup +12.9 ps (SS), hold +10.7 ps (FF), no slew miss, 396.5 mW, drop 0.98% (VSS), routing 0 violations, drc (642 of 3,210 windows), lvs, levels pass; the run before it failed only on the routing row left in `signoff/pending` | `runs/2026-12-27-top-markers.rst` |
| Top after the fourth timing ECO (`5_11_fix`) | SIGNOFF PASS | flow: setup +12.8 ps, hold +10.6 ps; full sign-off of its notch-fill final: `SIGNOFF FAIL` on routing and drc (9 and 2 markers, 4 and 2 of them the fill's step), setup and hold pass at every corner, no slew miss, power 396.5 mW, ir 0.98%, lvs pass; without the fill, routing 6 markers (pending) and drc passes (open) | `runs/2026-12-26-top-fix.rst` |
| Top after the slew split and its threshold-voltage ECO (`5_10_vt`) | SIGNOFF PASS | flow: setup +12.9 ps, hold +10.5 ps; full sign-off: `SIGNOFF FAIL` on routing (8 markers, pending), drc (2 M5.S.2 markers at one of them, pending) and a stale setup row (removed); setup +12.9 ps and hold +10.5 ps pass at every corner, 2 slew misses (from 50), power 396.5 mW, ir, lvs, clocks, crossings pass (open) | `runs/2026-12-26-top-slew-split.rst` |

Figures that depend on the SRAM abstract are estimates: the project generates the macro's views
from the platform's single-port fakeram figures.

## Using the repository

The test command, which CI runs (`.ci/run`):

    make ci

It checks the reference model and the macro views, runs `signoff run signoff/lvc_top.toml --only
lock,design,bench,coverage,mutants`, and beside it takes the slice through global placement,
holds the placed slice to the floorplan and scan targets (`scripts/check_floorplan.py`, with its
bad inputs for both levels), proves the placed slice's scan ports (`scripts/scan_ports.py`, with
its bad input), synthesises the top, and runs `signoff run --early` on both levels.
The RTL is frozen at commit 1bf23ce (specification, RTL freeze): coverage runs in CI, and a
later RTL change needs a reason from a report, a review finding or a failing test. Other targets:

| Target | Does |
|---|---|
| `make bench` | lock, design rules, the twelve bench runs and mutants |
| `make views` | regenerates the SRAM views in `views/` from `flow/macros/ram_gen.py` |
| `make cases` | regenerates the directed cases in `tests/cases/` from the reference model |
| `make slice-place`, `make slice-report` | the slice through placement, with its reports |
| `make top-place`, `make top-report` | the top through placement |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-timing`, `top-vt`, `top-timing2`, `top-vt2`, `top-split`, `top-vt3`, `top-final` | the top's back end, each stage from the database the one before saved; `top-grt` keeps its routes where a few edges still overflow; `top-final` finishes from `TOP_FINAL_SOURCE` (`5_10_vt`) |
| `make slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-rail-vias`, `slice-timing`, `slice-timing2`, `slice-final` | the slice's back end, each stage from the database the one before saved; `slice-final` finishes from `SLICE_FINAL_SOURCE` (`5_7_timing`) and first writes the memory's stand-in layout (`flow/macros/ram_layout.py`: its outline and M4 pin shapes, compared with its LEF) and merges it into the slice's GDS |
| `make slice-views` | the slice's LEF and Liberty per corner, each corner in a session of its own (`LVC_VIEW_SOURCE`, default `6_final`) |
| `make sim-scan`, `sim-xcheck`, `sim-bist`, `sim-bad` | scan shift, four-state reset and netlist BIST simulations, and each on its bad input (`SIM_STAGE`) |
| `make signoff` | both levels from a clean checkout (`THREADS=10` keeps the top's detailed routes inside 48 GB), the sign-off command at both, and the project's scripts; it goes on past a failing step and writes `build/signoff/make_signoff.txt` (commit, clean tree, exit status). No run of it has been made |
| `make handoff` | each level's GDS, netlist, SPEF and SDC and the slice's LEF and Liberty per corner, in `build/handoff`, only where `build/signoff/make_signoff.txt` shows a passing `make signoff` of this commit from a clean tree |
| `make macro-test-logic` | the gates of test logic on every functional path into each macro's address, data and enable pins and out of its read data, in func mode, on the final netlists (`scripts/macro_test_logic.py`; more than one gate on an input path or any on read data fails it; `tests/cases/macro_test_logic_bad_test.sh`, in `scripts-bad`) |
| `make mutant-proofs` | module-level proofs that survivors 11 and 94 of the top's draw change no output, which the sign-off command's proof leaves undecided (`scripts/mutant_proofs.py`; `tests/cases/mutant_proofs_bad_test.sh`; both in CI) |
| `make flat-timing`, `clock-insertion`, `targets-report`, `scripts-bad` | flat timing and clock insertion across both levels, the targets sign-off does not measure, and each on its bad input |
| `make drc-recheck` | the flow's deck run again on the uncut top GDS round the markers of each rule that the top's drc failed, with markers of those rules that the list lacks reported as new (`RECHECK_GDS` for another layout, `RECHECK_OPTIONS=--groups N` for a sample, `--rules` for more rules) |
| `make top-timing` | the top's timing ECO on the routed database (`flow/scripts/timing_eco.tcl`): a buffer at each input port that meets logic, slew and setup repair, delay cells at the pins short of hold, or on their short paths where a register pin has no setup room (`LVC_HOLD_UPSTREAM`), then the changed nets and those of the cells beside them routed again, with each layer's resistance in the global router's cost; it stops before detailed routing when its global routes lose more than 10 ps of setup (`tests/cases/timing_eco_gate_bad_test.sh` runs it on a bad input through `make top-timing-gate-bad`) |
| `make top-vt` | the threshold-voltage ECO (`flow/scripts/eco.tcl`) again, on the timing ECO's database: faster flavours on the paths short of setup, slower ones on those short of hold, no new wires |
| `make top-timing2`, `top-vt2` | the timing ECO and the threshold-voltage ECO again, on `5_6_vt` (stages `5_7_timing`, `5_8_vt`); the timing ECO also routes again the signal nets with an M6 or M7 wire within 0.08 um of the clock trunk, with the trunk kept and given to the router at its width (`flow/scripts/trunk_shapes.tcl`) |
| `make top-split`, `top-vt3` | the timing ECO a third time, on `5_8_vt`, with the slew split (`flow/scripts/slew_split.tcl`): a buffer for the far loads of every net with a load over 280 ps at SS on the extracted wires, the trunk's width on the nets across a slice, delay cells where hold is short, no repair on estimated wires (stage `5_9_split`); then the threshold-voltage ECO (`5_10_vt`) |
| `make top-fix` | out of the chain, and for the route signed off at commit 60607f1 only: the timing ECO a fourth time, on `5_10_vt` (stage `5_11_fix`): the slew split again but only for loads over the 320 ps limit, delay cells only where hold is under 10 ps, at most 16 router iterations, and the nets at sign-off's routing markers on `5_10_vt` routed again (`LVC_ECO_STRIP_NETS`, a name not in the block stops the stage: `tests/cases/timing_eco_strip_bad_test.sh` through `make top-timing-strip-bad`); `make top-notch` (out of the chain) fills each gap under 72 nm between two M6 or M7 wires of one ruled net with that net's metal (`flow/scripts/notch_fill.tcl`, stage `5_12_notch`); the filled step breaks the layers' rectangles-only rule, which sign-off marked |
| `make top-narrow`, `top-fix2` | out of the chain, and for the route signed off at commit 60607f1 only: a same-net gap under 72 nm between two M6 or M7 pieces of a ruled net mended by drawing the shorter piece at the layer's width (`flow/scripts/narrow_jog.tcl`, stage `5_12_narrow` from `5_11_fix`; a gap it cannot clear stops it: `tests/cases/narrow_jog_bad_test.sh` through `make top-narrow-bad`); then the timing ECO with no edit, only the six nets at the remaining routing markers routed again, with the trunk given to the router with its own patches (`5_13_fix`), from which that sign-off's `top-final` finished (`TOP_FINAL_SOURCE=5_13_fix`) |
| `make slice-rail-vias` | M2 to M5 via stacks at the slice's rail and strap crossings where the grid drew none (`flow/scripts/rail_vias.tcl`, stage `5_5_rail_vias` from `5_4_eco`), each kept 24 nm from other nets' shapes and checked by the router's check; more than 30 blocked crossings stop it (`tests/cases/rail_vias_bad_test.sh` through `make slice-rail-vias-bad`); the timing ECO starts from it |
| `make slice-timing`, `slice-timing2` | the timing ECO on the slice (stage `5_6_timing` from `5_5_rail_vias`): slew repair on the extracted wires, delay cells where hold is short, the changed nets routed again, with the nets that have a wire point on a gcell line inside one of their pins stripped first (`LVC_ECO_GCELL_STRIP`; without it the detailed route stopped on DRT-1231); then again (`5_7_timing`) with 15 ps of setup room for the delay cells instead of 30, no slew repair, and setup repair only below zero |
| `make top-trunk` | only the signal nets with an M6 or M7 wire within 0.08 um of the clock trunk stripped and routed again, the trunk kept (`flow/scripts/trunk_repair.tcl`); not in the default chain |
| `make top-trunk-restore` | the trunk's wires copied back from an earlier stage onto one whose route lost them, each copy checked shape by shape (`flow/scripts/trunk_restore.tcl`, `TRUNK_RESTORE_SOURCE`, `TRUNK_RESTORE_FROM`); not in the default chain |
| `make scan-ports` | the proof behind the scan ports' false setup paths outside shift, on both levels' final netlists (`scripts/scan_ports.py`) |

Link `build/` to a folder under `/var/cache` before a long run, since the flow's databases are
large.

The two levels can be built side by side, as the record "Both levels again from synthesis
on a new build folder" did: `make slice-cts`, then `make slice-final FLOW_THREADS=10`
beside `make slice-views LVC_VIEW_SOURCE=4_cts` and `make top-report top-check
FLOW_THREADS=5`; once the slice's `5_route` stage report has run, `make slice-views
LVC_VIEW_SOURCE=5_route` and `make top-cts top-grt FLOW_THREADS=5`, whose tree is balanced
on the routed slice's insertion; after the slice's final, `make slice-views`, and the top's
detailed route only when no slice detailed route runs (memory). `make signoff` runs the
stages one after the other, with the top on the slice's final views throughout.

## Known weaknesses

- `make signoff` takes longer than a working day: the slice to its final takes about
  three and a half hours on ten threads (two timing ECOs of about 30 to 50 minutes each after
  the rail vias), and the top's chain (route and three timing ECOs with
  detailed routes of one and a half to three and a half hours each) about ten hours more.
  It has not been run. Each back-end stage builds an earlier database only where it is
  missing, so a chain stopped part way can be taken up from its last saved stage while the
  build folder lasts; a new machine starts from synthesis (the rebuild of record "Both levels again from synthesis on a new build
  folder" repeated the slice's figures exactly).
- The top's timing ECO puts delay cells on the short paths of register pins without setup
  room (`LVC_HOLD_UPSTREAM`, with 60 ps of setup room). On the top's second route it
  brought hold to +20.0 ps in the stage with 103 such cells, but on the global routes after
  its edits setup fell from +0.5 ps to -16.2 ps at one endpoint, and its guard stopped it
  before the detailed route; the endpoint was not looked up before that build folder was
  lost. The stage's own setup line read -2,082.7 ps at no endpoint on the edits of an
  earlier trial, and its cause was not found.
- The top's default chain is the one that the route signed off at commit 60607f1 went
  through, up to `5_10_vt`. That route needed two more stages with named nets and one jog
  to pass; a new route may leave routing markers that no stage of the chain mends.
- Both slice routes of the record "Repairs of the overdue window, the clear's beat and the
  register bridge, and a new slice layout" left 30 pins over the 320 ps slew limit on one long net
  each (an offset-select net, `u_unit1/net11727`, a BUFx10 driving 96 loads, on the first;
  a net in unit 1's watchdog, 374 ps at FF, on the second) that placement's repair, on
  estimated wires, left alone. The threshold-voltage ECO cannot mend them; the slice's
  timing ECO buffers them. Its detailed route stopped on DRT-1231 until it stripped the nets
  with a routed wire ending on a gcell line inside a pin (58 on the second route); why the
  incremental pass then gives such a pin to a routing window without its access points is
  not known, and the strip is a workaround.
- The probe vector's and the configuration port's input paths into the slice are tight both
  ways: the signed-off slice has +0.6 ps of setup (`cfg_wdata[27]`) and +0.4 ps of hold, and
  `cfg_addr_q[2]` has +0.3 ps of hold with 26 ps of setup, too little for a delay cell. The
  slice's 200 ps input budget and its registers' clock arrivals, 32 ps apart at FF, leave no
  more room; a small change to the slice's tree or to the top's budget can break either.
- The second slice timing ECO that the signed-off slice came from ran on ten threads; its
  first tries on fewer threads beside the top's detailed route were killed for memory. The
  slice's timing ECO and the top's detailed route cannot run side by side in 48 GB.
- The slice's mutant draw on the current RTL leaves one survivor, 15 (bit 18 of unit 3's
  watchdog fairness check stuck at 0). It shows only once a stored fairness count has bit 18
  set, after 2^18 = 262,144 fairness events; the count rises by at most one a cycle and has
  no preload, and at about 8,800 simulated cycles a second that run alone would take about
  30 s of the bench's 40 s. The solid-background BIST trials that catch 11 and 106 put the
  fault on one random address and odd bit of slice 0's memories 3 and 6 only.
- `flow/scripts/rail_vias.tcl` found 24 and then 27 of the 40 halo rail crossings blocked
  on those two slice routes (19 on the route before); up to 30 are allowed, and the drop
  check judges the grid (0.73% VSS on the second).
- The top's mutant draw on the current RTL leaves six survivors. Two are equivalent (11
  and 94, proved on their modules by `make mutant-proofs`) but left undecided by the
  command's proof, which runs under a fixed 20 s CPU limit on the flattened top. 21 shows
  only with the scan enable of a clock gate raised, 24 only after a unit's fairness count
  wraps (2^24 fairness events), and 29 and 95 only as a one- or two-cycle shift of
  `OVERDUE` records after a bound write, inside the interface's 10 cycles. The bist run's
  checkerboard case, which catches a collar's checkerboard bit stuck at 0, switches a
  stuck-at fault on and off at cycles that assume one March operation a cycle from the
  acknowledge (about 120 cycles of margin), because the memory's fault model has no fault
  that depends on the stored data; it covers one bit of one memory.
- The repairs run's BIST case covers only the phases that the bench's fixed `reg_clk`
  offset gives (the old design failed at 2.5 to 5.5 ns after `reg_req`, not at 6.5 to
  8.5 ns), reads only slice 3, and its clear case takes the clear's beat from the drained
  records, bounded by the request and the acknowledge. The `BEAT_HI` case never meets a
  carry out of bits 31:0.
- `scripts/macro_test_logic.py` counts the scan enable and the collar select registers as
  the test controls; logic driven by other BIST registers is not counted as test logic.
- Slice mutant 14 of the draw on the RTL of commit 43e2690 (bit 18 of unit 3's stored fairness in the scrub compare) shows only after
  2^18 = 262,144 fairness events in one unit since its last reset or clear. At the bench's
  5,300 cycles a second that is about 50 s for one run, more than the 40 s of all twelve runs.
- Slice mutant 29 of that draw (bit 9 of unit 0's bound stuck at 1 in the bound-off decode) shows only when
  an obligation ages past a bound of 0xFFFDFF, at least 16,776,704 fairness events, about 53
  minutes of simulation. No test is written for either.
- The top of the current RTL was synthesised, placed, given its tree and routed on the views
  of the slice's final before its timing ECOs (from `5_5_rail_vias`); its ECO chain reads the
  views of the signed-off final. The two differ in the arcs of the port paths that the
  slice's timing ECOs changed. A clean `make signoff` writes the final views first.
- Hold repair after the top's tree is heavy (13,683 buffers in the second tree). A
  classification on a copy of the first tree put about 2,700 to 3,300 of them on the probe
  input registers and 4,500 to 6,100 on scan paths between clock taps, since the chains are
  stitched by location, not by tap.
- The top's clock trunk is balanced on estimated wires. With its wide rule (fifth route) the
  slices' clock pins arrive at 312 to 341 ps, but the west taps still come about 60 ps after
  the east ones and one bridge tap 200 ps late; no step balances the tree on its routed or
  extracted wires.
- The top's global route runs ten congestion iterations, not fifteen: with the fourth clock
  tree the router stayed 6 to 27 minutes in one 3D maze pass of its eleventh or twelfth,
  three times, and was stopped. It takes every non-default rule off while it routes, so it
  reserves no extra tracks for the trunk's wide wires; the detailed router drew them within
  the guides.
- The timing ECO's detailed route takes two to three and a half hours on 12 threads and 39 to
  42 GB, as long as a full route or longer: its first two passes cover the whole top (about 27
  minutes each, however few nets were stripped). The fourth run's first try, with 2,780 nets
  stripped, was killed for memory at 12 threads (45.6 GB reported, 49 GB resident); its
  second, with 190, took 1 h 15 min at 10 threads and 40.4 GB (record "Top: fourth timing
  ECO on the sign-off markers, and a notch fill"); the route of six nets for `5_13_fix` took
  1 h 18 min at 10 threads and 37.9 GB, its first two passes 33 minutes each.
- The router draws the wide net `u_reg_bridge/net52467` with a jog between M6 tracks 192 nm
  apart, which leaves a 32 nm gap between its two 160 nm pieces, on every route so far. A
  fill breaks M6's rectangles-only rule; `flow/scripts/narrow_jog.tcl` instead draws the
  4.2 um piece west of the jog at 32 nm, so that 4.2 um of the 250 um net lose the wide
  rule's lower resistance. The stage handles a piece drawn by one path of one segment only.
- The slew split's buffers are placed from the extracted wires, but the nets it creates are
  timed on estimates until the next extraction; and the threshold-voltage ECO's own timing
  after its swaps read setup -953.3 ps on `5_9_split` where the stage report's extraction
  then read +12.9 ps. That ECO's decisions after its first swaps were taken on that reading;
  the cause (most likely nets of swapped cells estimated again from the global routes, which
  the trunk now keeps) is not yet found.
- Signal nets under the wide rule (`LVC_SIGNAL_NDR`) are read by the detailed router at the
  default width once routed, as the trunk is; `trunk_nets` returns them with the trunk, so
  the ECO routes give them to the router as special nets too (16 of them in the fourth run,
  with no marker at them in its sign-off).
- The ECO routes before `5_13_fix` gave the router copies of the trunk without the
  router's own minimum-area patches (`RECT` in a wire), which the path iterator that drew
  the copies skips; the router then drew signal wires beside patched via-stack pieces that
  sign-off's routing check marks (7 markers in the third run, 4 in the fourth, where the
  copies were drawn 60 nm longer instead). The copies now carry the patches (record "Top:
  the last routing markers; slice: via stacks on the halo rails").
- The detailed router reads a routed net's wires at the layer's default width whatever rule
  the net has, so any route after the top's own takes the clock trunk's 160 nm wires for
  32 nm ones. The ECO routes give it the trunk as special nets with copies of its wires, and
  keep the trunk's own wires detached meanwhile (`flow/scripts/trunk_shapes.tcl`). In the
  first run of that scheme the router dropped the special nets' wires; they were copied back
  from the database before (`make top-trunk-restore`), and the detach was added afterwards.
  A check route with the detach on the final (one net stripped, 1 h 07 min) kept the trunk's
  wires shape for shape and ended with no violation; its first iteration counted 192 in the
  router's view (M1 and M2 spacing, 8 shorts on M5 and M7, 3 V6 cut spacing) on a database
  whose sign-off `routing` passes, for reasons not yet looked into (record "Top: second
  timing ECO with the clock trunk read at its width").
- The port budgets count from the register nearest the mean clock arrival, chosen when the
  constraints are read. The flow's ECOs and stage report read them after the wires, as
  sign-off does, but with two corners where sign-off has three, so the two may choose
  different registers near the mean.
- The scan ports' setup is false outside shift. For `scan_in` the proof is structural
  (`scripts/scan_ports.py`: every bit reaches only scan data inputs whose enable is
  `scan_en`); for `scan_out` it shows only that a chain's last flop drives each bit, and the
  rest is the test protocol, which strobes `scan_out` in shift cycles alone. The sign-off
  counts the scan inputs into the slices as asynchronous in func and bist and takes their
  `other` crossing entry on its reason, without checking it.
- The memory has no layout. Its stand-in (`flow/macros/ram_layout.py`) draws only its
  outline and the M4 shapes of its pins, so that the grid's M4 to M5 via arrays (M4
  enclosures of 216 x 96 nm, exactly the stripes' height) land inside the stripes, as they
  would on a real macro's. Merged empty, each enclosure stood alone and broke M4.W.3 at the
  top (5,092 markers in the fourth route's sign-off). A real macro's layout must draw its
  supply stripes where the abstract puts them.
- The sign-off's drc at the top checks 642 of 3,210 windows, a fifth of the die.
- The top's static drop in sign-off (0.93% VDD, 0.98% VSS at TT, limit 1.2%) counts each
  slice's power from its own run, with ideal supplies at the bump points of
  `power.sources`; the IR split adds the slice's own 0.79% (1.77% of 2.0%).
- The slice's grid drew no via stack at 40 VSS rail crossings on the upper edge of the
  memories' grid halo; `flow/scripts/rail_vias.tcl` adds 21 on the routed slice, and 19
  stay without one, blocked by signal wires that would have to be routed again. The cause
  inside pdngen is not looked into; a new grid run should be checked for the same gaps. The
  slice's VDD drop is 0.793% against 0.8%, with 0.01% to spare.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement |
| Verilator 5 | the testbench |
| Icarus Verilog | four-state checks |
| KLayout 0.30 with its Python module (`$PYTHON_EXE`) | `scripts/drc_recheck.py`, which runs the flow's ASAP7 deck again on uncut GDS round the top's drc markers; `flow/macros/ram_layout.py`, the memory's stand-in layout |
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
