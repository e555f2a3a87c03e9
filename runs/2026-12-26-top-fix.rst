Top: fourth timing ECO on the sign-off markers, and a notch fill
================================================================

Built in ``/var/cache`` from the third threshold-voltage ECO's ``5_10_vt`` database (record
"Top: slew split on the extracted wires"), with the committed flow at this record's commit.
The slice is the fifth route's, unchanged.

Causes taken from the last run
------------------------------

The sign-off of ``5_10_vt`` left eight routing markers, two drc markers at one of them, and
two slew misses.

Seven routing markers lie between the clock trunk's via stacks in the west strip and
signal wires beside them (``net29043``, ``u_reg_bridge/net32196``, ``net27457``). The
router's own check (``drt::check_drc``) was run on ``5_10_vt`` over a 3 um box at each of the
three places, once with the trunk as it is in the database and once with the trunk made
special for the router, as the timing ECO gives it (``trunk_for_router``):

.. code-block:: text

   trunk ordinary (as sign-off reads it):    Corner Spacing/M4 at 286.6 um, Corner Spacing/M4 at 804.5 um,
                                             Metal Spacing, Lef58SpacingEndOfLine and 3 Lef58EolKeepOut/M5 at 934.4 um
   trunk as special copies, ends square:     none
   copies 60 nm longer on M4 and M5:         all three places marked again (and one more EOL keep-out at 934.6 um)

So the router passed what the check of the ordinary wires fails: it reads the short M4 and
M5 pieces of the trunk's via stacks (24 by 28 nm and so on) longer as ordinary wires of a
ruled net than as special boxes of their drawn size. At 934.4 um the ordinary trunk's M5
reaches 934.419 um where the copy ends at 934.453 um (the via's own M5 cover); at 286.6 um
the M4 piece reaches 37.549 um where the copy ends at 37.523 um. Why the ordinary reading
is longer was not proven. A clue, read from these figures after the run: both pieces are
shorter than the layers' minimum area allows (0.002 um2, 83.3 nm at 24 nm width: the M4
piece with its via covers spans 37.465 to 37.523 um, 58 nm; the M5 one 934.453 to 934.507
um, 54 nm), and the ordinary reading makes them 84 and 88 nm long, from one end. Taking
the trunk's rule off the net changed nothing at 934.4 um. A last check, after the sign-off
runs below: with the square copies plus one box each drawn to those lengths (M4 37.465 to
37.549 um, M5 934.419 to 934.507 um), the router's check gives exactly the markers of the
ordinary reading, with the same boxes. So the check counts a minimum-area extension on
pieces that are too short, and the copies must carry it; which end it grows from was not
worked out (the M4 piece grew east, the M5 one south). ``trunk_for_router`` now draws the copies on the layers in
``LVC_TRUNK_COPY_GROW_LAYERS`` (M4, M5) ``LVC_TRUNK_COPY_GROW`` (0.06 um) longer at both
ends along the layer's direction; the check above is the evidence that the longer copies
make the router see these places.

The eighth routing marker is a 32 nm gap between two wide M6 pieces of one net,
``u_reg_bridge/net52467``, which the slew split put under its 160 nm rule. Slew: the split
left ``wire45440/A`` (0.437 ns, end of ``net45990``, 239 um across slice 2 on M6, already over
the limit on ``5_9_split``, so the threshold-voltage ECO's faster driver could not mend it)
and ``slew_split53913/A`` (0.336 ns, first half of an L-shaped net from the south strip).

The changes
-----------

- ``timing_eco.tcl``: ``LVC_ECO_STRIP_NETS`` names nets to strip and route again whatever
  the edits; each name is looked up right after the database is read, and an unknown one
  stops the stage with FLW-974 (``tests/cases/timing_eco_strip_bad_test.sh`` through ``make
  top-timing-strip-bad``: PASS, the stage stopped on ``lvc_no_such_net`` before any work and
  wrote no database). ``LVC_DROUTE_END_ITER`` bounds the router's iterations.
- ``make top-fix`` (stage ``5_11_fix`` from ``5_10_vt``): the slew split on the extraction
  with loads over 320 ps only, delay cells only where hold is under 10 ps, no strip beside
  the trunk's M6 and M7 wires (sign-off marked none there), the four marker nets named, at
  most 16 router iterations, 10 threads.
- ``flow/scripts/notch_fill.tcl`` (``make top-notch``, stage ``5_12_notch``): for every net
  under a non-default rule, a gap under 72 nm between two of its wires on M6 or M7, over the
  run where both are present, is filled with the net's own metal, as a patch rectangle.
  ``top-final`` now takes ``5_12_notch``.

A first run of the stage with the split at 280 ps
-------------------------------------------------

.. code-block:: text

   slew_split: 74 loads over 280 ps: 67 buffers, 7 nets with the wide rule
   timing_eco: 67 cells added, resized or moved; 134 nets changed, 67 of them stripped
   timing_eco: 2702 nets on cells within 1.5 um of them stripped
   detailed route, 12 threads: 21,270 violations after the first iteration, then 1,739, 774, 89, 71;
   killed by the kernel for memory in the sixth (peak 45.6 GB reported at the fifth, 49.0 GB resident when killed)

About two hours were lost. The split was then limited to the loads over the limit itself.

The run (``make top-fix FLOW_THREADS=10``, stage ``5_11_fix``)
---------------------------------------------------------------

.. code-block:: text

   timing_eco: with the extracted wires, setup WNS 12.9 ps at 0 endpoints, hold WNS 10.5 ps at 0 endpoints, 2 slew misses
   slew_split: 9 loads over 320 ps: 8 buffers, 1 nets with the wide rule
   slew_split: net45990 under the rule LVC_SIGNAL_WIDE
   timing_eco: round 0 added 0 delay cells, 0 pins without setup room or driver
   timing_eco: 8 cells added, resized or moved; 16 nets changed, 8 of them stripped
   timing_eco: 1 nets under the wide rule, 1 of them stripped here
   timing_eco: 4 named nets stripped
   timing_eco: 176 nets on cells within 1.5 um of them stripped
   timing_eco: setup on the global routes -65.9 ps before the edits, -65.9 ps after
   trunk_shapes: 52 trunk nets special for the router, 4561 boxes copied, 740 of them grown by 60 database units on M4, M5

The flow's extraction counts nine loads over 320 ps where sign-off counted two; all eight
buffers sit in the west strip, on repeater nets along it and on ``net33137`` from the south
strip (the second miss of the last record). The detailed route took 1 h 15
min on 10 threads, peak 40.4 GB. Violations after the iterations that the router reports
(0 to 8, 10, 11, 15 and 16): 2,557, 458, 431, 20, 5, 5, then 1 from the sixth to the last. The first two iterations each take
about 27 minutes over the whole top, however few nets were stripped. Wire 1,737,883 um,
685,478 vias. The violation left is the one of the last route, at the same place:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:u_reg_bridge/net52467
        bbox = (44.1600, 370.9120) - (44.3200, 370.9440) on Layer M6

The router draws this net the same way each time: M6 at y = 370.832 um from the west
strip to x = 44.32 um, an M7 jog, and M6 at y = 371.024 um across slice 2; tracks 192 nm
apart leave 32 nm between the two 160 nm pieces.

Stage report of ``5_11_fix``:

.. code-block:: text

   cells 50899, 7507.4 um2; macros and taps 226336.8 um2; utilization 76.7%
   threshold voltage L 28.5%, R 56.3%, SL 15.3%
   setup WNS 12.8 ps, TNS 0.0 ps (SS)
   hold WNS 10.6 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 726.2 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK

Notch fill (``make top-notch``, stage ``5_12_notch``) and final
---------------------------------------------------------------

.. code-block:: text

   notch_fill: u_reg_bridge/net52467 on M6, 44.160 370.912 to 44.320 370.944 um
   notch_fill: 1 gaps filled in 245 nets under a non-default rule

The router's own check over a 3 um box there found no marker with the patch, but it found
none without it either on ``5_11_fix`` (the router's final report and sign-off's routing
check do mark it), so that check says nothing about the patch; sign-off below is the
judge. ``make top-final FLOW_THREADS=8`` from ``5_12_notch`` took 6 minutes; its report
equals the stage report above (setup +12.8 ps, hold +10.6 ps, SLVT 15.3%).

.. image:: images/lvc_top_fix_final.png

Scan, BIST and scan ports on the notch-fill final
-------------------------------------------------

``make sim-scan``: the slice 32 chains, 11,144 flops; the top 275 chains, 95,738 flops,
longest 361; PASS. ``make scan-ports``: 0 findings. ``make sim-bist``: 64 of 64 macros pass,
the fault case is found (record ``2026-12-26-sim-bist``, rewritten by this run). The notch
fill adds metal only, so the netlist is the one of ``5_11_fix``.

Sign-off of the notch-fill final
--------------------------------

``signoff run -j 10 --record signoff/lvc_top.toml`` on ``6_final`` from ``5_12_notch``,
about 53 minutes, with the routing, drc and slew rows of the last record removed:

.. code-block:: text

   SIGNOFF FAIL lvc_top (not signed off): 26 passed; failed: routing, drc; open: levels
   FAIL  routing  5 of 8 items passed, 1833 s
     rules/Corner_Spacing/M5 (4): bcast_vector[40] and clock_wests_2_net at 36.948 415.648 um,
       clock_east_feed_net and net30794 at 279.300 545.824 um, clock_west_feed_1_net and
       u_reg_bridge/net30054 at 38.724 545.824 um, clock_westnn_1_net and net25753 at 37.044 869.512 um
     rules/Corner_Spacing/M4 (1): net34969 and u_reg_file/net46038 at 38.944 338.628 um
     rules/Rect_Only/M6 (4): u_reg_bridge/net52467 at 44.16 to 44.32, 370.90 to 370.96 um
   FAIL  drc  3 of 4 items passed, 3024 s
     rule/M6.AUX.3: 2 of 'M6 may not bend' at (44.16, 370.91) and (44.32, 370.94)
   PASS  electrical (19 of 19), slack (45 of 45), power (396.5 mW), ir (0.98%), lvs, clocks,
         crossings, sdc, gatesim, mutants and the rest
   OPEN  levels: lvc_slice's report says OPEN (its VSS drop)
   figures: setup_slack_ns=0.01283 hold_slack_ns=0.0106 power_mw=396.48 cell_area_um2=7507.4

- ``electrical``: the two slew misses are gone; no pin is over the limit at any corner.
- ``slack``: setup +12.8 ps (SS), hold +10.6 ps (FF), every mode and corner.
- ``drc``: the two M5.S.2 markers of the last record are gone; the two new ones are the
  notch fill's step.
- ``routing``: the seven markers at the trunk's via stacks of the last record are gone, but
  four new corner-spacing markers on M5 lie at other via stacks of the trunk, on signal
  nets that this route drew again. At ``clock_wests_2_net`` (``5_11_fix``) the trunk's M5
  piece spans 415.541 to 415.619 um and its copy for the router reached 415.668 um; the
  signal wire on the next track, 36 nm to the side, ends at about 415.648 um. Beside the
  longer copy the router took that for a parallel run, where 24 nm serve; beside the real
  piece it is a corner, where 40 nm are needed. Growing the copies moved the problem from
  their ends to their corners; the router needs the copies to be the shapes that the
  ordinary reading gives, and why that reading is longer is still not known. The M4 corner
  marker lies between two signal nets, which the router's final check passed; not looked
  into. The four Rect_Only markers are the notch fill's step.

The notch fill is therefore out of the default chain, and ``top-final`` takes ``5_11_fix``
again (``make top-final FLOW_THREADS=8``, 6 minutes, the same report).

Sign-off of the final from ``5_11_fix``
---------------------------------------

``signoff run -j 12 --only routing,drc --out build/signoff_fix signoff/lvc_top.toml`` on
``6_final`` from ``5_11_fix``; the other checks were not run again on this final, which
differs from the notch-fill final above by the patch's metal alone:

.. code-block:: text

   FAIL  routing  5 of 8 items passed, 1552 s
     rules/Corner_Spacing/M5 (4): the same four as above
     rules/Corner_Spacing/M4 (1): net34969 and u_reg_file/net46038 at 38.944 338.628 um
     rules/Metal_Spacing/M6 (1): u_reg_bridge/net52467 at 44.240 370.928 um
   PASS  drc  3 of 3 items passed, 2686 s (642 of 3,210 windows)
   SIGNOFF FAIL lvc_top (not signed off): 1 passed; failed: routing; the other checks not run

Six routing markers, from eight, and drc passes. The markers are in ``signoff/pending`` (``lvc_top:routing:rules/*``).

Figures after the scripts
-------------------------

- ``make clock-insertion`` on the notch-fill final's sign-off run (both levels' parasitics,
  SS, late derates), 5 min 23 s: insertion 726.2 ps against 595 (``u_reg_bridge/cfg_valid[0]``),
  skew 238.4 ps against 100 over 95,776 sinks; top flops 487.8 to 726.2 ps, slice flops
  526.6 to 609.4 ps, slice macros 517.5 to 569.4 ps. FAIL, as before; the pending row has the
  new figures.
- ``make targets-report``: the same two misses (slice utilization 56.3%, slice drop 0.86%);
  top SLVT 15.3%.
- ``make flat-timing FLAT_OPTIONS="--jobs 2"`` was started beside the sign-off run above;
  its FF session was killed for memory (exit -9) and the run was stopped. Flat timing was
  not measured on this final; its pending row keeps the figures of the slew split's final.
