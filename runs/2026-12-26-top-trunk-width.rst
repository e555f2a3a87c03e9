Top: second timing ECO with the clock trunk read at its width
==============================================================

Built in ``/var/cache`` from the threshold-voltage ECO's ``5_6_vt`` database (record
"Top timing ECO with resistance-aware incremental routing"), with the committed flow at this
record's commit. The slice is the fifth route's, unchanged.

Causes taken from the last runs
-------------------------------

Spacing at the trunk. The sign-off of ``5_6_vt`` failed ``routing`` on 452 markers, each
between one of the clock trunk's 160 nm M6 or M7 wires and a signal wire 32 nm from it,
where the layers' spacing table wants 72 nm beside any wire wider than 32 nm. The detailed
router's reader of a routed net's wires (OpenROAD's ``io::Parser``, as published) skips the
rule entry of the wire's encoding and gives every segment the layer's default width. In
the top's own detailed route the router draws the trunk itself and keeps its width; in an
ECO route the trunk is already routed, so the router saw 32 nm trunk wires and, with the
rule's 64 nm spacing around them, put signal wires on the second track out (32 nm from the
true edge) and counted no violation. The router reads a special net's wires box by box at
their drawn width, and routes no special net. ``flow/scripts/trunk_shapes.tcl`` therefore,
for the length of the ``detailed_route`` call, makes each trunk net special with a copy of
its wires as special wires (ends cut square, vias copied), and drops the net's global
routes, at which the router otherwise stops (DRT-0218, seen in this run's first attempt);
after the call the copies go and the nets are ordinary again with the wires they had. The
timing ECO strips, besides its own changed nets, the signal nets with an M6 or M7 wire
within 0.08 um of a trunk wire (``LVC_ECO_TRUNK_REACH``). On ``5_6_vt`` that rule finds
260 nets, the same count that sign-off marked; at 0.2 um it finds 662. The trunk repair
stage (``make top-trunk``) now keeps the trunk in the same way instead of routing it again,
which had moved the clocks.

Probe-input hold. Sign-off found hold -16.1 ps at FF on 253 probe inputs where the flow's
report read +2.8 ps. The port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``), which is chosen when the constraints are read. The flow's
ECOs and stage report read the constraints before the wires, and their choice on
``5_6_vt`` was ``u_reg_file/pred_rdata[67]``; sign-off, reading after extraction, chose
``u_event_counters/u_triggers/value[24]`` (376.6 ps at FF). The timing ECO, the
threshold-voltage ECO and the stage report now read the constraints after the wires.

Slew. The threshold-voltage ECO speeds up the drivers of nets over the slew limit by one
flavour a round, now for two rounds, where hold keeps twice the ECO's hold margin.

The run (``make top-timing2 FLOW_THREADS=12``, stage ``5_7_timing``)
--------------------------------------------------------------------

.. code-block:: text

   timing_eco: on the global routes, before the edits, setup WNS -40.9 ps at 2 endpoints, hold WNS -32.7 ps at 905 endpoints, 63 slew misses
   timing_eco: with the extracted wires, setup WNS -16.6 ps at 13 endpoints, hold WNS -19.4 ps at 407 endpoints, 62 slew misses
   timing_eco: 0 port buffers
   timing_eco: after the slew repair, setup WNS -16.0 ps at 15 endpoints, hold WNS -19.4 ps at 407 endpoints, 57 slew misses
   timing_eco: after the setup repair, setup WNS 11.0 ps at 0 endpoints, hold WNS -19.4 ps at 407 endpoints, 55 slew misses
   timing_eco: round 0 added 1115 delay cells, 31 pins without setup room or driver
   timing_eco: after round 0, setup WNS 11.0 ps at 0 endpoints, hold WNS 9.9 ps at 0 endpoints, 55 slew misses
   timing_eco: round 1 added 6 delay cells, 31 pins without setup room or driver
   timing_eco: 1188 cells added, resized or moved; 2351 nets changed, 1169 of them stripped
   timing_eco: 26920 nets on cells within 1.5 um of them stripped
   timing_eco: 121 signal nets within 0.08 um of the trunk's M6 and M7 wires, 121 of them stripped here
   timing_eco: on the global routes, after the edits, setup WNS -49.7 ps at 2 endpoints, hold WNS -32.7 ps at 951 endpoints, 61 slew misses
   timing_eco: setup on the global routes -40.9 ps before the edits, -49.7 ps after
   trunk_shapes: 36 trunk nets special for the router, 1263 boxes copied

With the constraints read after the wires, the flow sees the probe inputs' hold misses
(-19.4 ps at 407 endpoints on the extracted wires, against +2.8 ps before). The other 139
of the 260 nets beside the trunk had already been stripped as neighbours of new cells.
The guard passed (8.8 ps lost on the global routes, 10 allowed).

The detailed route took 1 h 54 min on 12 threads, peak 39.1 GB; violations after each
iteration 27,982, 1,576, 778, 62, 10, 10, 6, 0. Wire 1,753,692 um, 650,718 vias.

The route dropped the trunk's wires
-----------------------------------

The stage report of this first ``5_7_timing`` read register clocks 150 ps early (slow
302.1 to 595.2 ps, against 454.6 to 697.2 ps before), setup -162.2 ps and hold -115.0 ps at
2,425 endpoints, and the threshold-voltage ECO after it stopped on its own check
(FLW-0962, 35 nets without wires). The 35 were the trunk nets with wires: while they were
special, the detailed route had removed their ordinary wires, and the extraction had timed
the trunk as if it had none. The 36th trunk net, ``clock_eastnnn_1_net``, has one pin and
no wires in any stage.

Two changes followed. ``trunk_shapes.tcl`` now detaches each trunk net's wires before the
route and attaches them after it, and stops if a trunk net comes back with wires of its
own. ``flow/scripts/trunk_restore.tcl`` (``make top-trunk-restore``, out of the default
chain) mended this run's database: the trunk was not to move in this route, so its wires
are those of ``5_6_vt``. The stage reads both databases, copies each trunk net's wires
through the wire codec (paths, points, vias, the rule, pin connections; the rectangles'
offsets, for which the decoder has no Tcl form, from the wire's own data), and stops unless
each copy has exactly its source's shapes and vias:

.. code-block:: text

   trunk_restore: 35 trunk nets given their wires from 5_6_vt, 0 kept theirs

The stage report of the mended ``5_7_timing``:

.. code-block:: text

   cells 50055, 7316.9 um2; macros and taps 226336.8 um2; utilization 76.7%
   setup WNS -12.0 ps, TNS -54.9 ps (SS)
   hold WNS 8.8 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 733.6 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK
   register clock arrivals: slow 454.1 to 690.7 ps, mean 549.5 ps; fast 316.0 to 519.5 ps, mean 400.1 ps

The probe inputs now count from ``u_event_counters/snap[6]`` in the flow. Against
``5_6_vt`` (setup -16.6 ps, TNS -111.9 ps, hold +2.8 ps read from another reference),
setup gained 4.6 ps and hold is met with the probe inputs counted as sign-off counts them.

Threshold-voltage ECO (``make top-vt2``, stage ``5_8_vt``) and final
--------------------------------------------------------------------

.. code-block:: text

   eco: before, setup WNS -12.0 ps, hold WNS 8.8 ps, 87 slew misses
   eco: slew round 0, 15 drivers made faster
   eco: slew round 1, 9 drivers made faster
   eco: setup round 0 sped 53 gates
   eco: setup round 1 sped 1 gates
   eco: after, setup WNS -12.0 ps, hold WNS 8.8 ps, 84 slew misses

The worst path's gates have no faster flavour left where hold allows one, so setup stays
at -12.0 ps; the slew rounds mended 3 of 87 pins. ``make top-final`` from ``5_8_vt``
(layout picture ``images/lvc_top_trunk_width_final.png``), the flow's report:

.. code-block:: text

   cells 50055, 7316.9 um2; macros and taps 226336.8 um2; utilization 76.7%
   threshold voltage L 28.9%, R 56.9%, SL 14.1%
   setup WNS -12.0 ps, TNS -12.0 ps (SS)
   hold WNS 8.8 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 733.6 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK

.. image:: images/lvc_top_trunk_width_final.png

Scan, BIST and scan ports on the new netlist
--------------------------------------------

``make sim-scan``: 275 chains, 95,738 flops, longest 361, 21,412 ``scan_out`` bits compared,
PASS. ``make scan-ports``: 0 findings at both levels. ``make sim-bist``: 64 of 64 macros
pass, the fault case is found (record ``2026-12-26-sim-bist``, rewritten by this run).

Sign-off of the final
---------------------

``signoff run -j 10 --record signoff/lvc_top.toml`` on ``6_final`` from ``5_8_vt``, 55
minutes, with the pending rows of the last record:

.. code-block:: text

   SIGNOFF FAIL lvc_top (not signed off): 25 passed; failed: routing, slack; open: electrical, levels
   fail pending/hold/*: nothing fails under the pending row lvc_top:slack:hold/*: remove the row
   fail setup/func/SS: -0.011969 ns (at least 0), u_probe_stage/g_group[0].group_pred[2]$_DFF_P_/QN to g_slice[7].u_slice/bcast_pred[2]; 1 of 17562 endpoints miss
   fail setup/bist/SS: the same
   fail slew/func/SS: 50 pins over; worst wire45948/A 0.413 ns (at most 0.32), place25450/A 0.3932 ns
   fail slew/func/TT: 29 pins over; fail slew/func/FF: 59 pins over (bist and shift the same)
   fail pending/rules/*: nothing fails under the pending row lvc_top:routing:rules/*: remove the row
   PASS  drc  3 of 3 items passed (642 of 3,210 windows)
   PASS  ir, lvs, power (395.7 mW), clocks, crossings, constrained, sdc, macros, gatesim, ...
   OPEN  levels: lvc_slice's report says OPEN (its VSS drop)

- ``routing``: the 452 markers at the trunk are gone; the only failure is the pending row
  that listed them, now removed.
- ``slack``: hold passes at every corner and mode (worst +8.8 ps at FF, +22.7 ps at TT, +27.9 ps
  at SS), so its pending row is removed; the probe inputs that missed by 16.1 ps now pass.
  Setup misses at one endpoint by 12.0 ps (was 13 endpoints, -16.6 ps), on a broadcast
  predicate from the probe stage into slice 7, a path that the flat timing below also
  finds 0.7 ps over the top's budget.
- ``electrical``: 50 slew misses at SS (47 on ``5_6_vt``), worst 0.413 ns.
- ``drc`` passes; it had not reported on ``5_6_vt``.

The pending rows for setup and slew carry the new figures; the rows for hold and for the
trunk's spacing markers are removed. ``signoff run --only slack,routing,electrical`` with
the new rows is recorded below.

``make clock-insertion`` on both levels' sign-off parasitics, SS with late derates:

.. code-block:: text

   clock_insertion: top   flop    6496 sinks, late arrival  487.4 to  733.6 ps, mean  587.7 ps
   clock_insertion: slice flop   89152 sinks, late arrival  526.3 to  610.8 ps, mean  575.2 ps
   clock_insertion: slice macro    128 sinks, late arrival  517.2 to  570.8 ps, mean  552.1 ps
   clock_insertion: insertion delay 733.6 ps (at most 595), skew 246.2 ps (at most 100) over 95776 sinks

2,976 of the top's 6,496 flops and 2,129 of the slices' 89,152 come after 595 ps: the probe
stage (1,404 of its 1,603, 578.3 to 652.0 ps), the register file (1,155 of 1,360, up to
663.4 ps), the event counters (215), the bridge (155, up to 733.6 ps) and the BIST
controller (45). The report merge's flops are the earliest (from 487.4 ps). Meeting 595 ps
and 100 ps takes a new top tree, and a slice tree nearer the plan's 220 ps; neither is in
this record.

With the new pending rows, ``signoff run -j 6 --only slack,routing,electrical`` (no
sign-off) on the same final:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 281 s
   OPEN  slack        43 of 45 items passed, 282 s
   PASS  routing      6 of 6 items passed, 909 s

Not run again after this record's changes: the timing ECO's guard test on its bad input
(``make top-timing-gate-bad``, last run in record "Top timing ECO with resistance-aware
incremental routing"), and a detailed route with the trunk's wires detached, which only a
clean rebuild or the next ECO route will make.

``make flat-timing FLAT_OPTIONS='--jobs 2'`` on the same sign-off runs (six sessions of
11 to 15 minutes, two at a time), ``FAIL (14 findings)``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (ps), failing endpoints
     - Hold worst (ps), failing endpoints
     - Boundary paths over 610 ps (top), over 200 ps (slice)
   * - func and bist, SS
     - -124.5, 78 (``g_slice[7].u_slice/bcast_pred_q[2]``)
     - +31.1
     - 417 (worst 772.4 ps, slice 7 ``cfg_rdata[21]``), 2,619 (worst 305.9 ps, ``bcast_vector[387]``)
   * - func and bist, FF
     - +138.8
     - -4.9, 15 (``u_report_merge/g_buffer[3].g_slot[0].record[2]``)
     - 1 (610.7 ps, ``u_probe_stage/g_group[0].group_pred[2]`` to slice 7 ``bcast_pred[2]``)
   * - shift, SS
     - +165.7
     - +27.7
     - 417, 2,618
   * - shift, FF
     - +468.1
     - -4.9, 15
     - 1

Against the fifth route's final (record "Top timing ECO on the fifth route, and the scan
ports outside shift"): flat hold at FF went from -43.3 ps at 144 endpoints (func) and
-49.2 ps at 770 (shift) to -4.9 ps at 15; flat setup at SS went from -72.0 ps at 126
endpoints to -124.5 ps at 78, its worst now on the broadcast predicate into slice 7 whose
top-level part misses setup by 12.0 ps in sign-off.

``make targets-report`` on both levels' sign-off runs: 2 targets miss, none unjudged, as
before (slice utilization 56.3%, slice static drop 0.86%); SLVT is 14.1% at the top
(7,077 of 50,055 cells) and 20.8% over the whole design; the top's drop is 0.98%.

Route with the trunk's wires detached (check)
---------------------------------------------

To put the detach through a route, the trunk repair ran on ``5_8_vt`` into a stage of its
own (``trunk_repair.tcl`` with ``LVC_TRUNK_REPAIR_SOURCE=5_8_vt``,
``LVC_TRUNK_REPAIR_TARGET=5_9_trunk_check``, 12 threads). It found one signal net within
0.08 um of the trunk and stripped it. The route took 1 h 07 min, peak 40.0 GB; violations
after each iteration 192, 173, 0. The first iteration's 192, counted in the router's own
view on a database whose sign-off ``routing`` passes, were:

.. code-block:: text

   Viol/Layer          M1     M2     M4     M5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0      3      0
   EOL                  0      0      1      0      0      0      0
   Metal Spacing       46    127      1      0      0      0      0
   Short                0      0      0      2      0      0      6
   eolKeepOut           0      0      3      0      3      0      0

Where these come from was not looked into: the M1 and M2 spacing markers may come from the
threshold-voltage swaps, whose flavours the flow takes to share their pin shapes, and the
M7 shorts and V6 cut spacing from the trunk's special copies. The trunk nets came back
ordinary with their own wires, and ``trunk_restore.tcl`` run on the result against
``5_8_vt`` (``LVC_TRUNK_RESTORE_SOURCE=5_9_trunk_check``) found each trunk net's shapes
and vias unchanged:

.. code-block:: text

   trunk_restore: 0 trunk nets given their wires from 5_8_vt, 35 kept theirs

``5_9_trunk_check`` is a check only: no stage report, final or sign-off was run on it, and
it is not in the chain.
