# Crenelo-LVC

Crenelo-LVC is the liveness assertion checker of an emulator's checker ASIC. It takes one 512-bit
probe vector per emulated cycle, evaluates 32 masked-compare predicates on it, and checks 32 tagged
eventually and until properties in eight identical hardened slices (`lvc_slice`) under one top
(`lvc_top`). It returns violation records and a stop request, and it counts triggers, discharges
and violations with carry-shower adder trees. It is built in ASAP7 for 1.0 GHz with
OpenROAD-flow-scripts and the project's own Tcl and Python hooks. Each slice holds four property
units with two 128 x 64 two-port SRAM macros each, 64 macros in all.

![lvc_slice after global placement](runs/images/lvc_slice_place.png)

**Status: not signed off.** The last layout that was finished and passed the sign-off command
at both levels (`SIGNOFF PASS`: slice 27 checks, top 29 checks, record "Top: the last routing
markers; slice: via stacks on the halo rails") is of the RTL at commit 60607f1. That RTL has
five faults that the current RTL mends: false `OVERDUE` records when the bound is set while
obligations retire, lost `OVERDUE` records when `UNIT_BOUND` is raised, a beat left unchecked
at `clear_run`, a beat lost at a `BEAT_HI` write, and a failed BIST on good memories after
`reg_rst_n` during an abandoned slice access. The bench's repairs run plays each of them; it
fails on the RTL of 60607f1 and passes on the current RTL. The current RTL also puts one
placed select cell in front of every macro input and takes the BIST hold off the read data.

On the current RTL:

- The bench's twelve runs, coverage (100% of lines and branches) and the top's mutant draw
  pass in CI; the slice's mutant draw passes in its sign-off, and the four-state reset check
  passes (`make sim-xcheck`).
- The slice passes the sign-off command (`SIGNOFF PASS`, 27 checks) on the final from its
  second timing ECO (`5_7_timing`), record "Both levels again from synthesis on a new build
  folder". On that final the test logic in front of its macros and its scan shift pass.
- The top has no final. Its furthest layout is a detailed route with no router violation
  (setup -161.1 ps at SS, hold -117.2 ps at FF) and its threshold-voltage ECO (-124.8 ps,
  -106.2 ps); the timing ECO after it did not finish before the build folder was lost with
  its machine (same record). Both levels were built again from synthesis, the slice to its
  final with every figure as before and the top through its detailed route and
  threshold-voltage ECO, which repeated the figures above to the last digit; the timing ECO
  on it was stopped by its guard before its detailed route (setup on the global routes from
  +11.3 ps to -295.3 ps after its edits; record "Both levels from synthesis a third time"). The top's sign-off, gate-level bench, netlist BIST and scan
  shift, the test logic check on the top's netlist, flat timing, clock insertion and the
  targets report have not been run on the current RTL, and `make signoff` has not been run.

CI (`make ci`) passes in a fresh checkout in about 20 to 26 minutes on three threads.

## Targets and results

Each figure names the run that made it. "Current RTL" is the RTL of this commit;
"RTL of 60607f1" is the layout that was signed off at both levels. A dash means that no run
of that layout measured the target.

| Target | Limit | Current RTL | RTL of 60607f1 |
|---|---|---|---|
| Slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, final from `5_7_timing`: setup +0.6 ps (SS), hold +0.4 ps (FF), no slew miss, gate-level bench 24 of 24, drc, lvs, equivalence (`runs/2026-12-28-rebuild.rst`) | `SIGNOFF PASS`, 27 checks: setup +5.3 ps, hold +4.5 ps (`runs/2026-12-27-top-markers.rst`) |
| Top sign-off | `SIGNOFF PASS` | not run: no final. Detailed route 0 violations, setup -161.1 ps, hold -117.2 ps (1,117 endpoints); after the threshold-voltage ECO -124.8 ps and -106.2 ps; the timing ECO stopped by its guard (open, `runs/2026-12-29-third-build.rst`) | `SIGNOFF PASS`, 29 checks, final from `5_13_fix`: setup +12.9 ps, hold +10.7 ps, no slew miss, routing 0 violations, drc on 642 of 3,210 windows (`runs/2026-12-27-top-markers.rst`) |
| Slice setup at placement (SS, 5% derates, 30 ps) | WNS no worse than -50 ps | -47.2 ps, TNS -3,444.0 ps, utilization 55.8% (`runs/2026-12-29-third-build.rst`) | +4.2 ps (`runs/2026-12-24-slice-place.rst`) |
| Top setup at placement | WNS no worse than -50 ps | -2.8 ps (`runs/2026-12-28-rebuild.rst`) | -- |
| Slice insertion delay (plan's split) | 220 ps | 277.4 ps at SS after routing (open, `runs/2026-12-27-repairs.rst`) | 279.1 ps (open, `runs/2026-12-24-slice-margins.rst`) |
| Insertion and skew across both levels | 595 ps, 100 ps | not run | 726.3 ps and 238.5 ps (open, `runs/2026-12-27-top-markers.rst`) |
| Flat timing across both levels | met; paths over the boundary budgets listed | not run | func SS setup -42.9 ps (19 endpoints), hold passes (+4.7 ps at FF); 238 paths over the top's 610 ps, 2,031 over the slice's 200 ps (open, `runs/2026-12-27-top-markers.rst`) |
| Slice static drop | 0.8% per rail | 0.67% VSS, 0.78% VDD (`runs/2026-12-28-rebuild.rst`) | 0.69% VSS, 0.793% VDD (`runs/2026-12-27-top-markers.rst`) |
| Top static drop | 1.2% per rail | not run | 0.98% VSS (`runs/2026-12-27-top-markers.rst`) |
| Power (workload, TT) | -- | slice 47.1 mW (`runs/2026-12-28-rebuild.rst`) | top 396.5 mW (`runs/2026-12-27-top-markers.rst`) |
| Slice utilization | 54% +/- 2% | 58.5% routed (open, `runs/2026-12-28-rebuild.rst`) | 56.3% (open, `runs/2026-12-27-top-markers.rst`) |
| Slice outline | about 2:1 | 233.28 x 114.48 um core (2.04:1), unchanged since `runs/2026-12-23-slice-synth.rst` | the same |
| Slice cells | plan 26,000, ceiling 52,000 | 73,802 synthesised, 80,116 routed; the sign-off's size check, against the recorded count, passes (`runs/2026-12-28-rebuild.rst`) | 70,945 synthesised, 75,277 routed (`runs/2026-12-24-slice-margins.rst`) |
| Top channels | at most 12 um | 10.8 um, no rows or cells in them; the floorplan check passes at placement (`runs/2026-12-28-rebuild.rst`) | the same (`runs/2026-12-24-flat.rst`) |
| SLVT share | at most 35% of cells | not counted (the targets report has not run) | slice 21.3%, top 15.3%, whole design 20.9% (`runs/2026-12-26-top-slew-split.rst`) |
| Scan chains | at most 400 flops | slice: 32 chains, 11,344 flops, longest 355, shift simulation passes on its final; top not run (`runs/2026-12-28-rebuild.rst`) | 275 chains of up to 361 at the top; shift passes on both levels (`runs/2026-12-26-top-slew-split.rst`) |
| Test logic in front of the macros | at most one gate on an input path, none on read data | slice final: one gate on each of 4,692 input paths, none on 14,256 read-data paths; the top's netlist not built (`runs/2026-12-28-rebuild.rst`) | -- (on the routed slice of commit 43e2690, before the select cells: two gates on each `csb0` and one on `dout1[57..63]` of the queue macros, 36 findings, `runs/2026-12-27-repairs.rst`) |
| BIST on the netlist | every macro passes, a fault is found | not run | 64 of 64 pass, the fault case found (`runs/2026-12-26-sim-bist.rst`) |
| Allocations and retirements per cycle | at least 32 each | 32.00 and 32.00 (the bench, in CI; `runs/2026-12-24-bench.rst`) | the same |
| Stop latency | at most 10 cycles | 8 (the bench) | the same |
| Mutants caught | 26 of 30, 14 of 20 in control | top's draw 26 of 30, control 18 of 20 (11 and 94 proved equivalent by `make mutant-proofs`); slice's draw 29 of 30, 20 of 20 (survivor 15) (`runs/2026-12-27-repairs.rst`, `runs/2026-12-28-rebuild.rst`) | -- |
| Coverage | 90% of lines and branches | 100% of lines and branches (the sign-off command's coverage check, in CI) | -- |
| No unknown control output after reset | four-state RTL simulation | passes (`make sim-xcheck`, `runs/2026-12-24-sim-xcheck.rst`) | passes |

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
| `make hold-classes` | the hold misses of one stage (`HOLD_LEVEL`, `LVC_STAGE`) at FF, sorted by the pins that start and end each path and by capture clock net, with the capture clock's mean lead over the launch (`flow/scripts/hold_classes.tcl`); a reading aid, which passes or fails nothing |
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

- `make signoff` takes longer than a working day: the slice to its final takes about three
  and a half hours on ten threads, and the top's chain (a detailed route of two and a half to
  three and a half hours and timing ECOs whose detailed routes take as long) about ten hours
  more. It has not been run. Each back-end stage builds an earlier database only where it is
  missing, so a chain stopped part way is taken up from its last saved stage while the build
  folder lasts; a new machine starts from synthesis, and with the thread count pinned the
  stages repeat their figures exactly.
- The top's global route reads far better than its detailed route: on the rebuilt top setup
  went from +1.3 ps to -161.1 ps (register-file reads, `u_reg_file/pred_rdata[*]`, behind the
  bridge's long address fanout), hold from -33.9 ps to -117.2 ps at about 1,100 endpoints,
  and the latest clock arrival from 572.7 ps to 646.5 ps. The clock tree is balanced on
  estimated wires (the west taps and the probe-stage and register-file registers come latest)
  and no step balances it on its routed wires.
- The timing ECO after the route therefore carries thousands of delay cells (7,536 on the
  rebuilt top), and routes again the nets on the cells beside each new one; its detailed route
  takes about as long as the first. Its guard has stopped it on the last two routes: setup on
  the global routes fell from +0.5 ps to -16.2 ps at one endpoint on the second, and from
  +11.3 ps to -295.3 ps at 792 endpoints on the rebuilt one, whose worst path goes through a
  buffer that the stage's slew repair added and the legalisation put in the west strip,
  244 um from its load (420.5 ps on one stage). The ECO as
  committed does not bring the top's current route to a routed database. Its own setup line after the hold rounds reads -1,270.2 to -2,082.7 ps at no
  endpoint; the cause is not found.
- The top's default chain is the one that the route signed off at commit 60607f1 went
  through, up to `5_10_vt`. That route needed three more stages with named nets and one jog
  (`top-fix`, `top-narrow`, `top-fix2`) to pass; a new route may leave routing markers that no
  stage of the chain mends.
- The slice's detailed route leaves up to 30 pins over the 320 ps slew limit on one long net,
  which placement's repair on estimated wires leaves alone; the slice's timing ECO buffers
  them. That ECO's detailed route stopped on DRT-1231 until it stripped the nets with a routed
  wire ending on a gcell line inside a pin (58 on the current route); why the incremental pass
  gives such a pin to a routing window without its access points is not known, and the strip
  is a workaround.
- The probe vector's and the configuration port's input paths into the slice are tight both
  ways: the signed-off slice has +0.6 ps of setup (`cfg_wdata[27]`) and +0.4 ps of hold, and
  `cfg_addr_q[2]` has +0.3 ps of hold with 26 ps of setup, too little for a delay cell. The
  slice's 200 ps input budget and its registers' clock arrivals, 32 ps apart at FF, leave no
  more room; a small change to the slice's tree or to the top's budget can break either.
- The slice's timing ECO and the top's detailed route cannot run side by side in 48 GB (about
  31 and 34 GB at ten threads).
- The slice's grid draws no via stack at 40 rail crossings on the upper edge of the memories'
  grid halo; the cause inside pdngen is not looked into. `flow/scripts/rail_vias.tcl` adds
  the stacks where signal wires leave room: 13 on the current route, with 27 blocked (up to 30
  are allowed, and the drop check judges the grid: 0.67% VSS).
- The slice's mutant draw on the current RTL leaves one survivor, 15 (bit 18 of unit 3's
  watchdog fairness check stuck at 0). It shows only once a stored fairness count has bit 18
  set, after 2^18 = 262,144 fairness events; the count rises by at most one a cycle and has
  no preload, and at about 8,800 simulated cycles a second that run alone would take about
  30 s of the bench's 40 s. The draw on the RTL of commit 43e2690 left two more that no test
  catches: 14 (the same bit in the scrub compare) and 29 (bit 9 of unit 0's bound stuck at 1,
  which shows only past a bound of 0xFFFDFF, about 53 minutes of simulation). The
  solid-background BIST trials put the fault on one random address and odd bit of slice 0's
  memories 3 and 6 only.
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
  offset gives (the RTL of 60607f1 failed at 2.5 to 5.5 ns after `reg_req`, not at 6.5 to
  8.5 ns), reads only slice 3, and its clear case takes the clear's beat from the drained
  records, bounded by the request and the acknowledge. The `BEAT_HI` case never meets a
  carry out of bits 31:0.
- `scripts/macro_test_logic.py` counts the scan enable and the collar select registers as
  the test controls; logic driven by other BIST registers is not counted as test logic.
- Built side by side, the top's synthesis and placement read views of the slice's `4_cts`,
  its tree and global route views of the slice's `5_route` (the same LEF as the final's,
  clock paths within 0.4 ps), and its later stages the final's views; a global route on the
  final's views read 0.1 ps more setup. A clean `make signoff` writes the final views first.
- Hold repair at the top is heavy: 8,552 hold buffers after the tree, and after the
  detailed route thousands of delay cells more. At the global route every remaining miss
  (1,145) is between two top registers whose capture clock comes 40 to 50 ps after the
  launching one on average: scan shift paths between clock taps (the chains are stitched by
  location, not by tap) and paths into the registers behind the clock gates of the event
  counters' snapshot and the probe stage's compare groups, which the tree builder balances
  only coarsely (`make hold-classes`, record "Both levels from synthesis a third time").
- The top's global route runs ten congestion iterations, not fifteen: with an earlier clock
  tree the router stayed 6 to 27 minutes in one 3D maze pass of its eleventh or twelfth,
  three times, and was stopped. It takes every non-default rule off while it routes, so it
  reserves no extra tracks for the trunk's wide wires; the detailed router draws them within
  the guides.
- The detailed router reads a routed net's wires at the layer's default width whatever rule
  the net has, so any route after the top's own takes the clock trunk's 160 nm wires for
  32 nm ones. The ECO routes give it the trunk as special nets with copies of its wires and
  keep the trunk's own wires detached meanwhile (`flow/scripts/trunk_shapes.tcl`). Signal
  nets under the wide rule (`LVC_SIGNAL_NDR`) are handled the same way.
- On the route signed off at commit 60607f1 the router drew the wide net
  `u_reg_bridge/net52467` with a jog between M6 tracks 192 nm apart, leaving a 32 nm gap
  between its two 160 nm pieces; `flow/scripts/narrow_jog.tcl` (`top-narrow`) drew 4.2 um of
  it at 32 nm. The stage handles a piece drawn by one path of one segment only.
- The slew split's new nets are timed on estimates until the next extraction, and the
  threshold-voltage ECO's own timing after its swaps read setup -953.3 ps on `5_9_split`
  where the stage report's extraction read +12.9 ps (most likely nets of swapped cells
  estimated again from the global routes; not yet found).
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
  outline and the M4 shapes of its pins, so that the grid's M4 to M5 via arrays land inside
  the stripes, as they would on a real macro's. A real macro's layout must draw its supply
  stripes where the abstract puts them.
- The sign-off's drc at the top checks 642 of 3,210 windows, a fifth of the die.
- The top's static drop in sign-off counts each slice's power from its own run, with ideal
  supplies at the bump points of `power.sources`; the IR split adds the slice's own drop
  (1.77% of 2.0% on the layout of 60607f1).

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
