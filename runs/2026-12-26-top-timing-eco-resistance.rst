Top timing ECO with resistance-aware incremental routing
========================================================

Built in ``/var/cache`` from the fifth route's ``5_4_eco`` database (record
``2026-12-25-top-fifth-route``), with the committed flow at this record's commit.
The slice is the fifth route's, unchanged.

Cause taken from the last run
-----------------------------

The second run of ``make top-timing`` (record "Top timing ECO on the fifth route, and the
scan ports outside shift") lost setup on a 245 um net that the slew repair had cut and the
incremental global route had drawn again on slower layers. The top's own global routing
(``flow/lvc_top/global_route.tcl``) had met the same fault before: its incremental route
after repair gives the worst 30% of nets by slack each layer's resistance in their cost,
because without it the touched nets went back to M2 and M3. The timing ECO's routing calls
did not. This run changes three things in ``flow/scripts/timing_eco.tcl`` and the top's
configuration:

- both global routing calls take ``-resistance_aware -critical_nets_percentage 30``, with the
  non-default rules off for the call as in global routing;
- the stage times the design on the global routes before its edits and again after the
  incremental route, prints both worst setup slacks and the worst paths, and stops before
  detailed routing when the edits lose more than 10 ps (``LVC_ECO_GRT_SETUP_LOSS``);
- the hold margin is 20 ps (``LVC_HOLD_MARGIN``; 10 ps left -11.1 ps after routing).

The run (``make top-timing FLOW_THREADS=12``)
---------------------------------------------

.. code-block:: text

   timing_eco: on the global routes, before the edits, setup WNS -42.2 ps at 1 endpoints, hold WNS -66.6 ps at 1283 endpoints, 268 slew misses
   timing_eco: with the extracted wires, setup WNS -47.5 ps at 24 endpoints, hold WNS -49.2 ps at 752 endpoints, 297 slew misses
   timing_eco: buffer at port reg_rst_n, which met 2 pins
   [INFO RSZ-0038] Inserted 521 buffers in 858 nets.
   timing_eco: after the slew repair, setup WNS -46.4 ps at 23 endpoints, hold WNS -49.2 ps at 782 endpoints, 65 slew misses
   timing_eco: after the setup repair, setup WNS 10.1 ps at 0 endpoints, hold WNS -49.2 ps at 782 endpoints, 65 slew misses
   timing_eco: round 0 added 5547 delay cells, 21 pins without setup room or driver
   timing_eco: round 1 added 348 delay cells, 22 pins without setup room or driver
   timing_eco: after round 3, setup WNS 12.1 ps at 0 endpoints, hold WNS 5.4 ps at 0 endpoints, 65 slew misses
   timing_eco: 6467 cells added, resized or moved; 12465 nets changed, 6041 of them stripped
   timing_eco: 28864 nets on cells within 1.5 um of them stripped
   timing_eco: on the global routes, after the edits, setup WNS -40.9 ps at 2 endpoints, hold WNS -32.7 ps at 905 endpoints, 63 slew misses
   timing_eco: setup on the global routes -42.2 ps before the edits, -40.9 ps after

The 20 ps margin took 5,898 delay cells, three times the 1,896 of the second run at 10 ps:
most endpoints short of hold were within 20 ps of it. The guard passed (1.3 ps gained on the
global routes), and the stage went on to the detailed route: 2 h 09 min on 12 threads, peak
38.9 GB; violations 33,632, 2,015, 1,216, 58, 8, 8, 3 (seven iterations), 21, 12, 9, 6, 6, 0.
The stage report on its extraction:

.. code-block:: text

   cells 48874, 7211.6 um2; macros and taps 226336.8 um2; utilization 76.6%
   setup WNS -74.9 ps, TNS -7804.3 ps (SS)
   hold WNS 2.7 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   register clock arrivals: slow 454.6 to 697.2 ps, mean 553.0 ps; fast 316.3 to 524.6 ps, mean 402.9 ps

Hold is met in the flow's report. Setup lost 27.4 ps against ``5_4_eco``, much less than the
second run's 212.5 ps. The worst path, ``u_reg_bridge/access_write`` to
``u_event_counters/preset_value[2]``, has ``u_event_counters/wire45796`` (BUFx16f, an old
repeater) driving 64.7 fF, and the next stage takes 216.9 ps. Its net has the same two pins as
in ``5_4_eco`` but extracts to 63.5 fF against 23.1 fF. Comparing both extractions net by net:
147 nets grew by more than 5 fF and 26 by more than 10 fF, most of them long two-pin repeater
nets (23 to 29 fF before, 42 to 46 fF after), and 666 shrank by more than 5 fF. Of ten of
the nets that grew most, seven have no pin within 1.5 um of a delay cell or the port buffer,
so most were not stripped as a delay cell's neighbours. Whether the slew repair's buffers
stripped them as neighbours or the detailed router ripped them up in its repair of the
33,632 violations was not told apart.

The threshold-voltage ECO again (``make top-vt``)
-------------------------------------------------

``flow/scripts/eco.tcl``, the routed ECO that gave ``5_4_eco``, now takes its source and
target stages from the environment, and ``make top-vt`` runs it on ``5_5_timing`` into
``5_6_vt``. It changes only flavours, which share every footprint, so no wire changes:

.. code-block:: text

   eco: before, setup WNS -74.9 ps, hold WNS 2.7 ps, 66 slew misses
   eco: 19 slew drivers made faster
   eco: setup round 0 sped 366 gates (then 37, 17, 0)
   eco: hold round 0 slowed 14 gates
   eco: after, setup WNS -16.6 ps, hold WNS 2.8 ps, 62 slew misses

Stage report: setup -16.6 ps, TNS -111.9 ps (SS); hold +2.8 ps (FF); SLVT 14.4% of the
top's cells.

Sign-off of that final
----------------------

``make top-final`` (source ``5_6_vt``) and ``signoff run signoff/lvc_top.toml -j 8``. The
run was stopped at 52 minutes, in ``drc``, to leave memory to the trunk repair below (both
together had filled the 47 GB); every other check had reported:

.. code-block:: text

   FAIL  electrical   10 of 20 items passed
         slew/func/SS: 47 pins over; worst u_event_counters/place24546/A 0.4273 ns (at most 0.32)
         (TT 31, FF 43; the same in bist and shift)
         pending/port_buffers: nothing fails under the pending row: remove the row
   OPEN  slack        40 of 45 items passed
         setup/func/SS: -0.016634 ns, u_reg_bridge/access_addr[0] to u_reg_file/pred_rdata[126];
           13 of 17562 endpoints miss, by 0.1119 ns in all (bist the same)
         hold/func/FF: -0.016054 ns, probe_data[262] to u_probe_stage/input_data[262];
           253 of 17831 endpoints miss, by 1.837 ns in all (bist and shift the same)
   FAIL  routing      5 of 11 items passed
         rules/Metal_Spacing/M6: 156, rules/Metal_Spacing/M7: 286, Corner_Spacing 3 + 2,
         Lef58SpacingEndOfLine 3 + 2
   PASS  lock, size, placement, structure, crossings, design, equiv, grid, bench,
         parasitics, corners, macros, coverage, gatesim, power, rtl, constrained, clocks,
         exceptions, sdc, lvs, ir, mutants

Against the fifth route's final (record "Top timing ECO on the fifth route, and the scan
ports outside shift"): setup -47.5 ps at 24 endpoints to -16.6 ps at 13; hold at FF -49.2 ps
at 991 endpoints to -16.1 ps at 253, and TT and SS hold now pass; slew misses at SS 255 to 47;
``reg_rst_n`` has its port buffer. The hold misses left are the probe inputs: their budget
counts from the mean clock arrival (``u_event_counters/u_triggers/value[24]``, 376.6 ps at
FF), and the probe stage's registers on the west trunk are clocked later.

``routing`` failed on 452 markers, each between a trunk net (``clock_wests_2_net`` 101,
``clock_westsn_1_net`` 100, ``clock_eastsn_1_net`` 73, and 33 more) and one of 260 signal
nets. At ``clock_westsn_1_net`` and ``net30276`` (36.53, 364.73 um) the DEF shows the
trunk's 160 nm M6 wire at y 364.736 to 364.896 um and the signal's new M6 wire, 32 nm wide,
at 364.672 to 364.704 um, 32 nm apart over 0.6 um; the router's own count was 0. The fifth
route's final, whose trunk the router drew itself, passed ``routing``.

The trunk repair (``make top-trunk``)
-------------------------------------

``flow/scripts/trunk_repair.tcl`` strips the 36 nets under the trunk's rule and every signal
net with an M6 or M7 shape within 0.2 um of a trunk wire, and routes them again, globally
(incremental, resistance-aware, rules off for the call) and in detail with the trunk under
its rule, as in the top's detailed route:

.. code-block:: text

   trunk_repair: 36 trunk nets, 188 shapes on M6 M7
   trunk_repair: 662 signal nets with an M6 or M7 wire within 0.2 um of the trunk
   trunk_repair: 697 nets stripped

Detailed route: 1 h 25 min on 12 threads, peak 39.4 GB; violations 5,366, 554, 427, 29, 13,
4, 4, 0. The stage report on its extraction:

.. code-block:: text

   setup WNS -36.9 ps, TNS -892.6 ps (SS)
   hold WNS -33.2 ps, TNS -5424.5 ps, 386 register endpoints below zero (FF)
   insertion 745.8 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK
   register clock arrivals: slow 455.8 to 702.0 ps, mean 554.1 ps; fast 317.5 to 530.9 ps, mean 404.3 ps

The trunk's new routes moved the registers' clocks (latest at FF 530.9 ps against 524.6 ps,
insertion at SS 745.8 ps against 740.5 ps), and with them the hold that the delay cells had
been placed for: hold went from +2.8 ps to -33.2 ps at 386 endpoints and setup from -16.6 ps
to -36.9 ps. No final was made from ``5_7_trunk`` and sign-off's ``routing`` was not run on
it, so whether the spacing markers are gone is not known. The order that follows from this is
to route the trunk again before the delay cells are chosen, or to strip it together with the
timing ECO's changed nets and time the ECO's hold on the trunk's new routes.

Netlist simulations and the scan port proof
-------------------------------------------

On the final netlists of both levels with the top from ``5_6_vt`` (the trunk repair changes
no cell):

.. code-block:: text

   sim-scan: PASS (lvc_slice at 6_final: 32 chains, 11144 flops, longest 349, 44 s of simulation)
   sim-scan: PASS (lvc_top at 6_final: 275 chains, 95738 flops, longest 361, 437 s of simulation)
   scan-ports: PASS (0 findings)
   sim-bist: PASS (64 macros read, 0 failing; fault case detected, 1 s of simulation)

The BIST run's per-macro results are in record ``2026-12-26-sim-bist``.

The guard's bad input
---------------------

``tests/cases/timing_eco_gate_bad_test.sh`` runs the stage with an allowance of -1000 ps,
under a stage name of its own, and expects FLW-973, no detailed route and only the rejected
database. Its one run here, beside the trunk repair's detailed route, was killed by the
kernel for memory after legalization, before the guard; the test reported that as a
failure (``FLW-973 not reported``). Run again alone (``FLOW_THREADS=12``, 7 minutes):

.. code-block:: text

   timing_eco: setup on the global routes -42.2 ps before the edits, -40.9 ps after
   [ERROR FLW-0973] timing_eco: the edits lose -1.3 ps of setup on the global routes, over the -1000 ps allowed; not routed (database in 5_5_gate_bad_rejected.odb)
   timing_eco_gate_bad_test: PASS (the guard stopped the stage)

Decision
--------

``top-final`` takes ``5_6_vt`` (``TOP_FINAL_SOURCE``): against the fifth route's final it
mends setup, hold and slew by most of their misses and gives ``reg_rst_n`` its buffer, but it
breaks ``routing``, which passed before. ``make top-trunk`` stays out of the default chain:
its route is clean in the router's count, but it undoes the ECO's hold (-33.2 ps at 386
endpoints in the flow's report), and no sign-off has judged it. The sign-off above was not completed (``drc`` did
not report), and flat timing and clock insertion were not run on this final; their pending
rows keep the fifth route's figures and say so.
