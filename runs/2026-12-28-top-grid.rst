Top: the slices left off the grid, a route again, and delay cells on short paths
================================================================================

Built in ``/var/cache`` on the build folder of the last session, with ten threads for the
flow. The top of the current RTL had been routed (``5_route``) and through its
threshold-voltage ECO (``5_4_eco``), both on the slice views of the final before the slice's
timing ECOs. This session took that top through its first timing ECO and a second
threshold-voltage ECO, found that the route had no supply connection into any slice, and
routed the top again from its clock tree.

Bench: trials for the slice's survivors
---------------------------------------

The slice's mutant draw on the current RTL left four survivors. Three now have a test:

- 11 (the checkerboard term of unit 3's tag memory collar stuck at 1) and 106 (the odd bit
  background of unit 1's queue memory collar stuck at 1). The ``bist`` run now adds two
  solid-background trials. Each puts a stuck-at-1 fault on a random address and odd bit of
  slice 0's memory 3 (unit 1's age queue) or memory 6 (unit 3's tag memory), and switches it
  off halfway between the solid pass's two reads of that address (its up r0,w1 pass reads
  address a at 2a + 128 cycles and its up r1,w0 pass at 2a + 384). Only the r0 read meets
  the fault, so the memory must fail at that address and the other memories must pass. With
  either mutant the collar writes and expects 1 in that bit, and the BIST passes. The search
  for slice 0's memory model is now one task for the checkerboard and the solid trials.
- 20 (bit 15 of unit 3's window sum stuck at 0). The new case ``bounds_high`` of
  ``model/make_cases.py`` gives slice 0's four properties bounds of 0xFFFFFF - 2^j
  (j = 20, 10, 5 and 15), so that the count minus the bound wraps and the window lies above
  the count, with bit 15 set for property 3. With the mutant every watched obligation of
  unit 3 is reported ``OVERDUE``. The case ends by lowering property 3's bound to 5, so that
  it also has real ``OVERDUE`` records, and its expected file comes from the reference
  model.

15 (bit 18 of unit 3's watchdog fairness check stuck at 0) stays a survivor. It shows only
once a stored fairness count has bit 18 set, after 2^18 = 262,144 fairness events. The count
rises by at most one a beat, ``UNIT_FAIR`` is read-only, and reset, ``clear_run`` and BIST
entry clear it, so no register sequence shortens the wait. At about 8,800 simulated cycles a
second that run alone would take about 30 s of the bench's 40 s.

.. list-table::
   :header-rows: 1

   * - Check (sign-off command, ``--only``)
     - Before
     - After
   * - slice ``design,bench,mutants`` (``-j 4``)
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20 (bench 15 of 15 items, mutants 330 s)
   * - slice ``gatesim`` (``-j 2``)
     - --
     - 24 of 24 items, 687 s
   * - top ``design,bench,mutants``
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20 (survivors 11, 21, 24, 29, 94 and 95, as before)
   * - ``bist`` run
     - 18,513 cycles
     - 24,509 cycles
   * - ``cases`` run
     - 23,561 cycles
     - 24,913 cycles

The slice's sign-off of the last record ran on the bench before these trials. The top's
gate-level bench with them has not been run, since the top has no final netlist of this
route.

First timing ECO on the route without slice grids
-------------------------------------------------

``make top-final FLOW_THREADS=10`` ran ``top-timing`` (``5_5_timing``) and ``top-vt``
(``5_6_vt``) from ``5_4_eco``, alone on the machine. The timing ECO buffered ``reg_rst_n``,
inserted 6,331 delay cells, and stripped 6,314 changed nets and 30,334 beside them. Its
detailed route took 2 h 36 min (peak 38.1 GB), with 39,871, 2,481, 1,374, 85, 18, 17, 17
and 0 violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other
   * - threshold-voltage ECO (``5_4_eco``)
     - -71.2 ps
     - -70.2 ps (1,143 endpoints)
     - 41,774 cells
   * - timing ECO (``5_5_timing``)
     - -28.9 ps
     - -37.1 ps (64 endpoints)
     - 48,452 cells, 76.7%, 0 router violations
   * - threshold-voltage ECO (``5_6_vt``)
     - +12.7 ps
     - -37.1 ps (59 endpoints)
     - insertion 656.1 ps

The hold misses left are the register file's read registers (``u_reg_file/pred_rdata``).
They are clocked late, about 467 ps at FF against 339 ps for the predicate registers that
feed them, and their read mux's short paths take about 89 ps:

.. code-block:: text

   339.19  ^ u_reg_file/g_pred[19].value[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   427.72  ^ u_reg_file/_6108_/Y (OA21x2_ASAP7_75t_R)
   466.74    clock network delay (propagated), u_reg_file/pred_rdata[94]$_DFFE_PP_
   -37.09    slack (VIOLATED)

Their D pins have 34 to 49 ps of setup, less than the 30 ps of room and the 25 ps that the
smallest delay cell costs at SS, so the ECO's rounds left them (67 pins "without setup room
or driver"). The second timing ECO (``top-timing2``) started on ``5_6_vt`` added 170 delay
cells elsewhere and still left hold at -37.1 ps at 56 endpoints, and it was stopped before
its detailed route.

Delay cells on short paths
--------------------------

The long paths into those registers come from the address and meet the short paths from the
predicate registers only in the last gates of the mux. ``flow/scripts/timing_eco.tcl`` now
has a step for register pins without setup room (``LVC_HOLD_UPSTREAM``, on at the top): for
each of up to 50 short paths into the pin, it takes the gate input nearest the register
whose setup slack affords a delay cell, and puts the cell there. A probe on ``5_6_vt`` found
such a pin on every one of the 3,350 short paths into the 67 registers, 166 pins in all. A
trial of the stage on ``5_6_vt`` with no detailed route gave:

.. code-block:: text

   timing_eco: round 0 added 170 delay cells at register and slice pins and 166 on the short paths of 67 register pins without setup room, ...
   timing_eco: after round 3, setup WNS -2082.7 ps at 1 endpoints, hold WNS -2.1 ps at 2 endpoints, 19 slew misses
   timing_eco: after round 5, setup WNS -2082.7 ps at 1 endpoints, hold WNS 9.3 ps at 0 endpoints, 19 slew misses
   timing_eco: on the global routes, after the edits, setup WNS 39.9 ps at 0 endpoints, hold WNS -35.3 ps at 699 endpoints, 32 slew misses

That is 833 delay cells, 652 of them on short paths. The setup figure of -2,082.7 ps is
that session's own; on the global routes setup stays at +39.9 ps, against +40.1 ps without
the step. The global routes' hold figure is the estimate's, which reads about 700 misses on
every route of this top. A fresh timing session on the trial's database (the extraction of
``5_6_vt``, placement estimates for the new nets) read setup +0.2 ps at
``u_reg_file/pred_rdata[72]``, from the bridge's address through a short-path cell:

.. code-block:: text

   1257.4 v u_reg_file/_6381_/Y (OA211x2_ASAP7_75t_R)
   1362.5 v u_reg_file/hold_eco50897/Y (HB4xp67_ASAP7_75t_R)
      0.2   slack (MET)

The HB4xp67 took 105 ps at SS, against the 75 ps of its figure, so the short-path cells now
keep 60 ps of setup room (``LVC_HOLD_UPSTREAM_ROOM``) instead of the register pins' 30. A
second trial with that room placed 661 cells on short paths and left hold at +17.8 ps in
the stage (its own setup line again -2,082.7 ps, now at no endpoint, and +39.9 ps on the
global routes). The fresh session on its database read setup +12.7 ps, as before the
edits, and hold -2.8 ps at one scan input (``u_reg_bridge/cfg_wdata[19]``, pin SI), with
the register-file reads at +17.8 ps or more. These figures rest on estimates for the
changed nets; the detailed route and its extraction have not been run on either trial.

The slices' supply pins
-----------------------

``make top-final TOP_FINAL_SOURCE=5_6_vt`` stopped in the final report:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance g_slice\[0\].u_slice/VDD at location (158.328um, 91.800um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

``check_power_grid`` on the saved databases passes on ``2_floorplan``, ``3_place`` and
``4_cts`` and fails on VDD and VSS from ``5_1_grt`` on. Global routing builds the grid again
(``flow/lvc_top/regrid.tcl``), and its log shows ``Inserting grid: core`` alone, where the
floorplan's also shows ``Inserting grid: slices`` for each slice. ``slice_abstract.tcl``,
sourced just before, reads the slice's current LEF as a library of its own and swaps the
slices to it only when its obstructions differ. They did not, so the slices stayed on the
old master, and pdngen, which finds the macro grid's cells by master name, took the unused
master of the new library. The route and both ECOs were therefore drawn with no straps or
cuts on any slice, and the sign-off's grid and drop checks would fail on it.

The fix swaps the slices to the current abstract whatever its obstructions, and
``regrid.tcl`` now ends with ``check_power_grid`` on VDD and VSS, which stops global routing
when a supply pin is left off the grid. The same commands fail on ``5_1_grt`` of the route
above (PSM-0069 on both nets) and pass on the new global route:

.. code-block:: text

   slice_abstract: 8 slices swapped to the abstract in .../lvc_slice/views, with the same obstructions
   [INFO PDN-0001] Inserting grid: slices - g_slice\[7\].u_slice
   [INFO PSM-0040] All shapes on net VSS are connected.
   regrid: VDD and VSS connected

About six hours of routing and ECO on the top were lost.

Clock arrivals on the first route
---------------------------------

Insertion and skew across both levels missed their limits on the last signed-off layout
(726.3 ps against 595, 238.5 ps against 100). A probe of ``5_6_vt`` (the first route, whose
tree is the one the new route keeps, since both start from ``4_cts``) grouped the late
clock arrivals at SS, without derates, by the buffer that drives each sink:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Late arrival at SS
   * - bridge, BIST controller and probe-stage input registers (``clock_tap_west_2``)
     - 636.9 to 656.1 ps
   * - register-file reads and probe-stage inputs (``clock_tap_west_4``)
     - 610.7 to 626.0 ps
   * - other top registers (most groups)
     - about 595 to 610 ps
   * - slices' clock pins
     - 318.1 to 354.4 ps, so the slices' registers near 600 ps with the slice's own 279 ps

Every buffer of the tree, the trunk's 46 stage buffers included, is already
``BUFx24_ASAP7_75t_SL``, so a swap of flavours cannot take time out of it. Meeting 595 ps
with derates needs a shorter path at both levels: the slice's own insertion is 279 ps
against the 220 ps planned, and the top's registers are balanced to the slices.

Route again
-----------

``make top-route FLOW_THREADS=10`` from ``4_cts``, with the stages after it set aside, so
that the chain rebuilds each of them from the new route. Global routing took 17 min 25 s
and ended with no overflow after its extra iterations; its repairs then left:

.. code-block:: text

   lvc_top at 5_1_grt, wires from global route
   cells 41771, 6768.8 um2; macros and taps 226336.8 um2; utilization 76.5%
   setup WNS -6.2 ps, TNS -6.2 ps (SS)
   hold WNS -32.3 ps, TNS -9996.5 ps, 1033 register endpoints below zero (FF)
   insertion 577.0 ps late at SS, at u_probe_stage/g_group[0].group_vector[31]$_DFF_P_/CLK

Before its repairs the worst setup path was a register-file read, -51.1 ps, through ten
BUFx24 stages of the bridge's address fanout. The first route's global route had ended at
+14.0 ps and -33.2 ps. The detailed route was still running when this record was written,
and is not judged here.

.. image:: images/lvc_top_regrid_grt.png

Detailed route and the ECOs after it
-------------------------------------

The detailed route then ended with 0 violations in 3 h 03 min on ten threads, peak 33.5 GB;
its passes left 21,784, 3,256, 2,364, 139, 18, 13, 13, 6, 2 and 0 violations. The stage
reports, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other
   * - detailed route (``5_route``)
     - -117.9 ps
     - -78.9 ps (1,199 endpoints)
     - insertion 638.5 ps, utilization 76.5%
   * - threshold-voltage ECO (``5_4_eco``)
     - -94.1 ps
     - -70.5 ps (715 endpoints)
     - 93 slew misses
   * - timing ECO (``5_5_timing``), before its detailed route
     - +10.3 ps after its setup repair, -16.2 ps on the global routes after the edits
     - +20.0 ps in the stage
     - 6,463 delay cells, 103 of them on short paths; stopped by its guard

On the global routes setup read +0.5 ps before the edits and -16.2 ps at one endpoint after
them, so the guard (FLW-0973) stopped the stage before its detailed route with 16.7 ps lost
against the 10 ps allowed (``LVC_ECO_GRT_SETUP_LOSS``), and saved the database as
``5_5_timing_rejected``. The endpoint behind the -16.2 ps was not looked up. The machine that held the build folder
was replaced before the next session, so these databases and their logs are gone; the
figures above come from the stage logs as they were read at the time.

Not run
-------

The top's final, sign-off, gate-level bench and drc on any route of the current RTL; the
netlist simulations (scan shift, BIST), ``make macro-test-logic`` on the top, flat timing,
clock insertion and the targets report on the current RTL; ``make signoff``.
