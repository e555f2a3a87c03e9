Top: slew split on the extracted wires
=======================================

Built in ``/var/cache`` from the second threshold-voltage ECO's ``5_8_vt`` database (record
"Top: second timing ECO with the clock trunk read at its width"), with the committed flow at
this record's commit. The slice is the fifth route's, unchanged.

Causes taken from the last run
------------------------------

The sign-off of ``5_8_vt`` left setup -12.0 ps at one endpoint and 50 slew misses at SS.
Each pin over the limit was read on ``5_8_vt`` with its extraction (driver, driver's own
output slew, the net's pins and its wire by layer):

- nine nets of about 246 um across slice 2 on M6, BUFx16f at the head, 13 to 14 ps at the
  driver and 320 to 413 ps at the far end (``wire45948/A``: 3.68 kOhm and 58.5 fF in the
  extraction);
- repeater nets of 120 to 150 um along the west strip, mostly on M3, BUFx5 or BUFx6f at
  the head, 40 to 80 ps at the driver and 320 to 393 ps at the far end;
- a 59-load net in the register file (``u_reg_file/load_slew36174``, BUFx24, 37 ps at the
  driver) whose loads lie up to 72 um away on M2 and M3, up to 336 ps;
- a BUFx3 with ten loads (160 ps at its output) and three INVx4 in the probe stage.

Most of the far-end slew is the wire's own, so a faster or larger driver cannot mend it;
the threshold-voltage ECO's two slew rounds had mended 3 of 87 pins that way. The slices'
inputs carry no slew limit of their own and are worse: 542 of them over 280 ps, up to 997
ps at slice 7's ``bcast_pred[2]``. That net's 327 ps wire, from ``place25455`` to the
slice's pin, is the one setup miss, and the same inputs are the flat timing's worst
(``bcast_pred_q[2]`` inside slice 7, and ``bcast_vector[387]`` over the slice's budget).

The change
----------

``flow/scripts/slew_split.tcl``, a step of the timing ECO switched on by
``LVC_ECO_SLEW_SPLIT``: every net with a load over 280 ps at SS on the extracted wires gets
a BUFx12f (SLVT) for its far loads. The far loads go in groups 20 um across; a group of
three or more is driven from its centre, a smaller one from halfway to the driver. The
place is drawn back toward the driver, on the straight line or either L-shaped path,
until it lies on a row, within 3 um of a row's end (the slices' pins lie 1.5 um past the
west strip's rows). A net with no row between its far loads and its driver, one across a
slice, gets a rule with the trunk's width on M6 and M7 (160 nm; the layers' width table
allows 32 nm and then 160 nm) and 72 nm spacing, and is routed again. Drivers keep their
size: a first trial also resized 453 drivers with ``replace_cell``, and the first
``insert_buffer`` after them stopped on the estimator's state (EST-0104).

``make top-split`` runs the timing ECO from ``5_8_vt`` to ``5_9_split`` with the split on
and the slew and setup repairs (which work on estimated wires) off; the delay cells at pins
short of hold stay on. ``make top-vt3`` runs the threshold-voltage ECO to ``5_10_vt``, which
``top-final`` now takes.

The first launch stopped at once: the global router loads a database's global routes only
when every net has some, and the 35 trunk nets had lost theirs in the last route (the
trunk is made special for the detailed router, and its global routes were dropped for the
call). ``trunk_shapes.tcl`` now keeps them aside and puts them back after the call, and
makes them again from the wires where an earlier stage dropped them (1,179 boxes on
``5_8_vt``). The estimate on the global routes, which the stage's guard compares before
and after the edits, is then rough for the trunk (EST-0026, routes missing to some of its
pins) but the same on both sides.

The run (``make top-split FLOW_THREADS=12``, stage ``5_9_split``)
------------------------------------------------------------------

.. code-block:: text

   timing_eco: on the global routes, before the edits, setup WNS -117.5 ps at 92 endpoints, hold WNS -90.4 ps at 2118 endpoints, 62 slew misses
   timing_eco: with the extracted wires, setup WNS -12.0 ps at 1 endpoints, hold WNS 8.8 ps at 0 endpoints, 84 slew misses
   timing_eco: 0 port buffers
   slew_split: 773 loads over 280 ps: 683 buffers, 17 nets with the wide rule
   timing_eco: after the slew split, setup WNS 12.7 ps at 0 endpoints, hold WNS 8.8 ps at 0 endpoints, 9 slew misses
   timing_eco: round 0 added 146 delay cells, 13 pins without setup room or driver
   timing_eco: round 1 added 7 delay cells, 13 pins without setup room or driver
   timing_eco: after round 2, setup WNS 12.7 ps at 0 endpoints, hold WNS 11.6 ps at 0 endpoints, 9 slew misses
   timing_eco: 836 cells added, resized or moved; 1608 nets changed, 772 of them stripped
   timing_eco: 17 nets under the wide rule, 17 of them stripped here
   timing_eco: 15415 nets on cells within 1.5 um of them stripped
   timing_eco: 0 signal nets within 0.08 um of the trunk's M6 and M7 wires, 0 of them stripped here
   timing_eco: on the global routes, after the edits, setup WNS -65.9 ps at 41 endpoints, hold WNS -89.3 ps at 2198 endpoints, 24 slew misses
   timing_eco: setup on the global routes -117.5 ps before the edits, -65.9 ps after
   trunk_shapes: 36 trunk nets special for the router, 1263 boxes copied

The figures after the split time the new nets on estimates from their pins' places, so
they are a forecast; the nine slew misses left are the wide nets, whose new rule only the
route gives. Legalization moved the 836 new cells 1.7 um on average, at most 8.3 um.

The guard passed: the edits gained 51.6 ps of setup on the global routes (rough for the
trunk, as said above). The detailed route took 3 h 33 min on 12 threads, peak 42.0 GB,
against 1 h 54 min for the last timing ECO's, although it had fewer nets to route (16,204
stripped against 28,210). Violations after each iteration: 43,462, 2,235, 1,194, 107, 44,
34, 34, 3, 3, then 1 from the tenth iteration to the last (the 64th). The first iteration
counted 1,958 rect-only markers on M6 and M7 at the new wide wires, which the second
brought to 262 and the fourth to none; the last 50 iterations took about 1 to 10 minutes
each on one hot tile. Wire 1,742,322 um, 686,161 vias. The marker left:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:u_reg_bridge/net52467
        bbox = (44.1600, 370.9120) - (44.3200, 370.9440) on Layer M6

It is a 32 nm gap within one of the new wide nets, 4 um east of slice 2's west edge. It
was not mended in this record: the scripted mends so far (``make top-trunk``) take about an
hour for a detailed route of the whole top even for one net.

The stage report of ``5_9_split``:

.. code-block:: text

   cells 50891, 7505.3 um2; macros and taps 226336.8 um2; utilization 76.7%
   threshold voltage L 28.5%, R 56.3%, SL 15.2%
   setup WNS 6.0 ps, TNS 0.0 ps (SS)
   hold WNS 10.5 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 726.0 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK
   register clock arrivals: slow 454.5 to 683.4 ps, mean 549.8 ps; fast 316.3 to 513.8 ps, mean 400.3 ps

Against ``5_8_vt`` (setup -12.0 ps, hold +8.8 ps), setup gained 18.0 ps and is met, hold
gained 1.7 ps.

Threshold-voltage ECO (``make top-vt3``, stage ``5_10_vt``) and final
----------------------------------------------------------------------

.. code-block:: text

   eco: before, setup WNS 6.0 ps, hold WNS 10.5 ps, 2 slew misses
   eco: slew round 0, 2 drivers made faster
   eco: slew round 1, 1 drivers made faster
   eco: setup round 0 sped 7 gates
   eco: setup round 1 sped 0 gates
   eco: hold round 0 slowed 0 gates
   eco: after, setup WNS -953.3 ps, hold WNS 10.5 ps, 2 slew misses

The -953.3 ps is the ECO's own timing after its ten swaps, not the design's: the stage
report's fresh extraction of ``5_10_vt`` reads +12.9 ps. The cause was not found; the
likeliest is that the nets of the swapped cells lost their extracted parasitics and were
estimated again from the global routes, which the trunk now keeps (see above), with some
routes missing pins. The hold round after the swaps read that timing. It is listed among
the known weaknesses. ``make top-final`` from ``5_10_vt`` (layout picture
``images/lvc_top_slew_split_final.png``), the flow's report:

.. code-block:: text

   cells 50891, 7505.3 um2; macros and taps 226336.8 um2; utilization 76.7%
   threshold voltage L 28.5%, R 56.3%, SL 15.3%
   setup WNS 12.9 ps, TNS 0.0 ps (SS)
   hold WNS 10.5 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 726.0 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK

.. image:: images/lvc_top_slew_split_final.png

Scan, BIST and scan ports on the new netlist
--------------------------------------------

``make sim-scan``: 275 chains, 95,738 flops, longest 361, PASS. ``make scan-ports``: 0
findings at both levels. ``make sim-bist``: 64 of 64 macros pass, the fault case is found
(record ``2026-12-26-sim-bist``, rewritten by this run). The timing ECO's guard on its bad
input (``tests/cases/timing_eco_gate_bad_test.sh``, with this record's ``timing_eco.tcl``):
PASS, the stage stopped with FLW-973 before detailed routing.

Sign-off of the final
---------------------

``signoff run -j 10 --record signoff/lvc_top.toml`` on ``6_final`` from ``5_10_vt``, about
54 minutes, with the pending rows of the last record:

.. code-block:: text

   SIGNOFF FAIL lvc_top (not signed off): 24 passed; failed: routing, drc, slack; open: electrical, levels
   fail pending/setup/*: nothing fails under the pending row lvc_top:slack:setup/*: remove the row
   fail slew/func/SS: 2 pins over; worst wire45440/A 0.4367 ns (at most 0.32), slew_split53913/A 0.3364 ns
   (TT and FF, bist and shift: the same 2 pins)
   FAIL  routing  5 of 10 items passed, 1896 s
     rules/Corner_Spacing/M4: clock_westn_2_net and net29043 at 38.533 804.516 um, clock_wests_2_net and u_reg_bridge/net32196 at 37.561 286.596 um
     rules/Lef58EolKeepOut/M5 (3), Lef58SpacingEndOfLine/M5, Metal_Spacing/M5: clock_westnn_1_net and net27457 at 38.46 934.41 um
     rules/Metal_Spacing/M6: u_reg_bridge/net52467 at 44.240 370.928 um
   FAIL  drc  3 of 4 items passed, 3155 s
     rule/M5.S.2: 2 at (38.46, 934.42) and (38.46, 934.40) in lvc_top (642 of 3,210 windows)
   PASS  lock, size, placement, structure, design, crossings, equiv, grid, bench, parasitics,
         gatesim, power (396.5 mW), corners, coverage, macros, rtl, clocks, exceptions,
         constrained, sdc, ir, lvs, mutants, goals
   OPEN  levels: lvc_slice's report says OPEN (its VSS drop)
   figures: setup_slack_ns=0.012909 hold_slack_ns=0.010461 power_mw=396.47 cell_area_um2=7505.3

- ``slack``: setup and hold pass at every corner and mode (worst +12.9 ps setup, +10.5 ps
  hold); the only failure is the pending setup row, now removed. The setup miss of the last
  record (slice 7's ``bcast_pred[2]``) is gone.
- ``electrical``: 2 slew misses, from 50. ``wire45440/A`` (0.437 ns) ends a 239 um net across
  slice 2 on M6, driven by ``wire45991`` from the east strip. On ``5_8_vt`` its far end was
  under the split's 280 ps, so the net got no wide rule; why it rose in this route was not
  looked into. ``slew_split53913/A`` (0.336 ns) is this run's own: the first half of
  ``net33137``, from ``place33138`` in the south strip up the west strip, 180 um on M2 and
  M3, whose split buffer sits halfway along the L-shaped path. A longer net needs a chain of
  buffers, which the split does not place.
- ``routing``: eight markers. One is the gap inside the wide net that the route left. Seven
  are between the clock trunk's M4 and M5 wires in the west strip and signal wires drawn
  beside them in this route, which the router did not count: the trunk is given to it as
  special-net copies of its wires, ends cut square, and why it drew these was not looked
  into. The check route of the last record counted 192 markers of its own in its first
  iteration, also not looked into.
- ``drc``: two M5.S.2 markers at the trunk's M5 wire on ``clock_westnn_1_net`` beside
  ``net27457``, the place of five of the routing markers.

Pending rows: the setup row is removed; the slew row carries the two pins; new rows for
``routing`` (``rules/*``) and ``drc`` (``rule/M5.S.2``) with the markers above.

``make clock-insertion`` on both levels' sign-off parasitics (copied from this sign-off's
folder), SS with late derates:

.. code-block:: text

   clock_insertion: top   flop    6496 sinks, late arrival  487.8 to  726.0 ps, mean  588.1 ps
   clock_insertion: slice flop   89152 sinks, late arrival  526.7 to  609.4 ps, mean  574.6 ps
   clock_insertion: slice macro    128 sinks, late arrival  517.6 to  569.4 ps, mean  551.5 ps
   clock_insertion: insertion delay 726.0 ps (at most 595), skew 238.2 ps (at most 100) over 95776 sinks

The first attempt beside the sign-off run was stopped by the kernel for memory (its
``sta`` had the highest out-of-memory score); the second, with more memory free, finished.
``make targets-report``: the same two misses (slice utilization 56.3%, slice static drop
0.86%); top SLVT 15.3%, whole design 20.9%, top drop 0.98%.

``make flat-timing`` (``--jobs 2``) on the same copies, 8 findings (14 on the last record's
final):

.. code-block:: text

   timing_func_SS: setup worst -42.7 ps at g_slice[7].u_slice/g_vector[0].vector_q[4]$_DFF_P_/D, total -400.6 ps, 19 failing endpoints
   timing_func_SS: hold worst 30.0 ps at u_reg_file/g_pred[6].value[15]$_DFF_P_/D, 0 failing endpoints
   timing_func_SS: FAIL 240 boundary paths over the top's 610 ps, worst 765.9 ps through g_slice[7].u_slice/cfg_rdata[17]
   timing_func_SS: FAIL 2044 boundary paths over the slice's 200 ps, worst 249.4 ps through g_slice[2].u_slice/rpt_record[40]
   timing_func_FF: setup worst 209.3 ps; hold worst 4.6 ps at u_report_merge/g_buffer[5].g_slot[3].record[68]$_DFF_P_/D, 0 failing endpoints
   bist: as func; shift: setup and hold pass (SS +162.7 ps and +30.0 ps, FF +467.9 ps and +4.6 ps), the same boundary paths over budget

Against the last record's final: setup at SS from -124.5 ps at 78 endpoints to -42.7 ps at
19, hold at FF from -4.9 ps at 15 endpoints to +4.6 ps, paths over the top's budget from 417
to 240, over the slice's from 2,619 to 2,044. The broadcast inputs' wires are shorter; the
worst setup path is still a broadcast vector into slice 7, the farthest slice.

With the new pending rows, ``signoff run -j 8 --only slack,routing,electrical`` (no
sign-off) on the same final: slack PASS (45 of 45), electrical OPEN (10 of 19), routing OPEN
(5 of 10; the eight markers fall under the new row).
