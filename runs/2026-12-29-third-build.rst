Both levels from synthesis a third time
=======================================

The machine that held the build folder was replaced again between sessions, so the top's
detailed route, its threshold-voltage ECO and the timing ECO that had been started on it
(record "Both levels again from synthesis on a new build folder") were lost. This session
built both levels again from the committed files, side by side as the README describes:
``make slice-cts``; then ``make slice-final`` on ten threads beside ``make slice-views
LVC_VIEW_SOURCE=4_cts`` and ``make top-report top-check`` on five; once the slice's
``5_route`` stage report had run, ``make slice-views LVC_VIEW_SOURCE=5_route`` and ``make
top-cts top-grt`` on five; after the slice's final, ``make slice-views`` and then ``make
top-route top-eco`` and ``make top-timing`` on ten.

Slice
-----

Synthesis to the clock tree took 14 minutes on ten threads. The placed slice, read by
``flow/scripts/report_place.tcl``:

.. code-block:: text

   lvc_slice at 3_place
   core 233.280 x 114.480 um, 26705.9 um2
   cells 73178, 10198.3 um2; taps 94.3 um2; macros 4598.4 um2
   utilization 55.8%
   setup WNS -47.2 ps, TNS -3444.0 ps

The clock tree's stage report repeated the record before it to the last digit (setup
-34.4 ps, hold -0.7 ps at one endpoint, utilization 58.3%, insertion 284.6 ps).

Top
---

Placement on the slice's ``4_cts`` views (five threads, 22 minutes) repeated the record
before: setup -2.8 ps, TNS -4.1 ps, 31,030 cells, utilization 76.1%, ``check_floorplan``
PASS.

The clock tree on the views of the slice's ``5_route`` (five threads) repeated the record
before to the last digit: setup -1.1 ps, hold -35.8 ps at 552 endpoints, insertion 609.0 ps.
Its post-tree repair inserted 8,552 hold buffers against 4,261 endpoints (hold margin 10 ps).
The global route (five threads, 54 minutes) read -100.8 ps after its repair, -106.0 ps after
the slew repair and +1.2 ps after the last repair without buffers:

.. code-block:: text

   lvc_top at 5_1_grt, wires from global route
   cells 41524, 6793.5 um2; macros and taps 226336.8 um2; utilization 76.5%
   setup WNS 1.2 ps, TNS 0.0 ps (SS)
   hold WNS -33.9 ps, TNS -12330.7 ps, 1145 register endpoints below zero (FF)
   insertion 572.7 ps late at SS, at u_probe_stage/g_group[0].group_vector[22]$_DFF_P_/CLK

Against the record before (+1.3 ps, TNS -12,335.7 ps) setup differs by 0.1 ps and hold's TNS
by 5 ps: that global route ran on the views of the slice's final, this one on those of its
``5_route`` (the slice's final was written 22 minutes after it).

The slice's chain went on beside the top's and repeated every stage of the record before:
``5_route`` -29.8 / -34.6 ps (1 h 04 min in the router, 28.4 GB), ``5_4_eco`` 0.0 / -30.8 ps,
13 rail via stacks with 27 crossings blocked, ``5_6_timing`` -0.9 / -8.0 ps, ``5_7_timing``
and the final +0.5 / -4.8 ps, 80,116 cells, utilization 58.5%, insertion 277.4 ps.

Where the top's hold misses are
-------------------------------

``make hold-classes`` (``flow/scripts/hold_classes.tcl``) sorts every endpoint below zero at
FF by the kind of pin that starts and ends its worst path, with the mean of the capture
clock's arrival less the launch clock's ("skew"), and counts them by capture clock net. On
the top's clock tree and global route:

.. code-block:: text

   hold_classes: 4_cts, 552 endpoints below 0 ps at the fast corner
   start                  end             count     worst      mean      skew
   scan flop QN           scan flop SI      393     -35.3     -16.1      37.7
   scan flop QN           scan flop D       120     -27.1     -12.4      59.8
   lvc_slice evt_trigger  scan flop D        20     -35.8     -19.6      24.9
   lvc_slice evt_discharge scan flop D       12     -24.4     -11.7      15.5
   (7 more from the slices' event and record outputs)

   hold_classes: 5_1_grt, 1145 endpoints below 0 ps at the fast corner
   start                  end             count     worst      mean      skew
   scan flop QN           scan flop D       751     -29.0      -9.3      47.5
   scan flop QN           scan flop SI      394     -33.9     -13.5      41.5
   capture clock net                                  count     worst      mean
   clknet_leaf_5_u_event_counters/snap_clk               41     -30.8     -21.3
   clknet_leaf_1_u_event_counters/snap_clk               37     -30.9     -17.4
   ... (nine leaves of snap_clk: 285 endpoints)
   clknet_3_7__leaf_u_probe_stage/g_group[1].compare_clk 14     -15.9     -10.6
   ... (the probe stage's gated compare clocks)

No miss starts at an input port. At the global route every one is between two top
registers whose capture clock comes on average 40 to 50 ps after the launching one: scan
shift paths between registers on different taps, and functional paths into registers behind
the clock gates of the event counters' snapshot (``snap_clk``) and of the probe stage's
compare groups. The tree builder balances a gated branch against the free ones only
coarsely. The post-tree repair's hold buffers (8,552) and the timing ECO's delay cells after
the detailed route (7,536 on the record before) pay for that skew.

Detailed route
--------------

``make top-route top-eco`` on ten threads, alone beside the slice's sign-off run below,
repeated session 17's route to the last digit: passes of 22,857, 3,549, 2,338, 198, 26, 16,
16 and 0 violations, 2 h 33 min 25 s, peak 34.4 GB; ``5_route`` setup -161.1 ps, hold
-117.2 ps at 1,117 endpoints, insertion 646.5 ps, register clock arrivals 478.0 to 607.0 ps
at SS (mean 531.6 ps); ``5_4_eco`` -124.8 ps and -106.2 ps at 842 endpoints.

The hold misses after the route, on the stage report's extraction:

.. code-block:: text

   hold_classes: 5_route, 1117 endpoints below 0 ps at the fast corner
   start                  end             count     worst      mean      skew
   scan flop QN           scan flop SI      575    -117.2     -33.9      54.4
   port probe_data        scan flop D       275     -27.2     -14.1      69.4
   scan flop QN           scan flop D       231    -105.5     -32.2      77.9
   lvc_slice evt_*        scan flop D        35     -50.4      ...
   port probe_valid       scan flop D         1     -11.1     -11.1      56.1
   capture clock net                                  count     worst      mean
   clknet_leaf_2_clock_tap_east_3_registers_net          34    -111.6     -94.0
   clknet_leaf_1_clock_tap_west_3_registers_net          33     -63.1     -16.0
   clknet_leaf_8_clock_tap_west_4_registers_net          33     -43.2     -26.9
   clknet_leaf_11_clock_tap_west_3_registers_net         31     -66.8     -45.2
   ... (most of the rest on the leaves of west_3 and west_4)

From the global route to the detailed route the capture-minus-launch skew of the failing
paths grew from about 40 to 50 ps to 55 to 80 ps, and the worst misses moved from the gated
branches to the trunk's taps: the leaves of ``clock_tap_east_3`` take the clock at their
buffers' inputs at 600.2 to 601.0 ps at SS, and their registers (at the die's east edge,
x = 281 to 289 um) at 632 to 640 ps, about 100 ps after the mean register; one leaf of
``clock_tap_west_3`` (leaf 11) takes it at 541.9 ps and its registers at 581.9 to 584.7 ps. 275 probe inputs
now miss too, since their budget counts from the mean arrival. The tree's taps are balanced
on estimated wires (``post_cts.tcl``); a balance on the routed trunk is the step that would
take this skew out, and it has not been tried.

Timing ECO: stopped by its guard
--------------------------------

``make top-timing`` on ten threads from ``5_4_eco`` (started 21:01) repeated session 17's run
up to its edits: +11.3 ps on the global routes before the edits, -124.8 ps extracted,
-67.3 ps after the slew repair, +15.2 ps after the setup repair, six hold rounds with 7,536
delay cells leaving hold at -10.1 ps at 7 endpoints, 15,750 nets changed (7,522 stripped)
and 29,462 nets on the cells within 1.5 um of a new or moved cell stripped. The setup line
read -1,253.5 ps at no endpoint already after the first hold round. Its guard then stopped
it (FLW-0973) after 30 minutes, and saved ``5_5_timing_rejected.odb``:

.. code-block:: text

   timing_eco: on the global routes, after the edits, setup WNS -295.3 ps at 792 endpoints,
   hold WNS -52.3 ps at 1058 endpoints, 238 slew misses
   timing_eco: setup on the global routes 11.3 ps before the edits, -295.3 ps after
   [ERROR FLW-0973] timing_eco: the edits lose 306.7 ps of setup on the global routes, over
   the 10 ps allowed; not routed (database in 5_5_timing_rejected.odb)

Its worst path, read from the stage log's ``report_checks``, is a register-file read of the
event counters (``u_reg_bridge/access_addr[2]`` to ``u_reg_file/counter_rdata[31]``). On it
the net from ``u_event_counters/wire43867`` (90.6 fF) to the next buffer takes 420.5 ps, up to
that buffer's output; a hold delay cell (``hold_eco44634``, HB4, 107.3 ps) that went in on the
extracted wires sits at the path's end, and the capture clock arrives 97.8 ps before the
launch clock. Read from the databases: ``wire43867`` is not in ``5_4_eco``, so this stage's
slew repair added it, and in ``5_5_timing_rejected`` it stands at x = 34.0 um, in the west
strip, with its one load 244.1 um east of it (x = 279.0 um) on an unrouted two-pin net. The
slew repair places its buffers along the wire, over the slices too, and the legalisation
moves them to the nearest rows; the same mechanism cost the top's global route 106 ps before
it ended with a repair that adds no buffer (record "Both levels again from synthesis on a new
build folder"). The timing ECO's slew repair has no such guard. Not yet done: the slew repair
kept to cells without a new buffer, or its buffers kept out of the slices' shadows.

A second run of the slice's sign-off
------------------------------------

``signoff run signoff/lvc_slice.toml -j 4`` on the rebuilt final, beside the top's detailed
route, lost three checks to the memory limit: Verilator was killed while building the
activity bench (power and ir), and one routing tile's ``openroad`` was killed (routing), so
the record check found no power figure. The other 24 checks passed with the figures of the
signed-off run (setup +0.6 ps, hold +0.4 ps, gate-level bench 24 of 24, mutants, drc, lvs,
equivalence). It signs nothing off: the slice's sign-off of record stays the one in record
"Both levels again from synthesis on a new build folder", on a final that this build
repeated stage by stage. The slice's sign-off cannot run beside the top's detailed route in
48 GB.

Not run
-------

The top's timing ECO to a routed database, the rest of its ECO chain,
final and sign-off, the netlist simulations at the top, ``make macro-test-logic`` on the top,
flat timing, clock insertion, the targets report and ``make signoff``.
