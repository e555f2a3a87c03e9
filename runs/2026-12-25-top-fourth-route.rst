Top: fourth route to GDS and its full sign-off run
==================================================

The fourth global route of the top (third clock tree, resistance-aware route with setup
repair; record ``2026-12-25-top-signoff``) was taken through detailed routing, the
threshold-voltage ECO and ``top-final`` to a merged GDS, and then through the whole sign-off
run, ``drc`` included, for the first time at the top.

.. image:: images/lvc_top_fourth_route_final.png

Detailed route
--------------

``make top-route FLOW_THREADS=12`` from ``5_1_grt``: 1 h 33 min, peak 37.2 GB. Violations
after each iteration: 13,214, 1,948, 1,422, 31, 3, 3, 0. 1,831,172 um of wire and 706,660
vias.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps), endpoints
     - Insertion (ps)
     - Register clock arrivals at SS (ps)
   * - ``5_1_grt`` (global route wires)
     - -191.8
     - -16.7
     - -44.1, 846
     - 669.7
     - 472.1 to 628.5
   * - ``5_route`` (extracted)
     - -636.2
     - -323.1
     - -92.6, 1,378
     - 802.7
     - 438.8 to 757.0
   * - ``5_4_eco`` and ``6_final``
     - -524.0
     - -210.6
     - -79.8, 1,137
     - 802.7
     - 438.8 to 757.0

The threshold-voltage ECO made 439 slew drivers faster (slew misses 751 to 624), sped
gates on setup paths in ten rounds and slowed 2,577 gates on hold paths in five. SLVT is
22.4% of the top's 46,977 cells.

Why routing lost 450 ps
~~~~~~~~~~~~~~~~~~~~~~~

Unlike the first routed top, whose insertion fell from 759.0 ps at global route to 709.5 ps
once extracted, this one rose from 669.7 to 802.7 ps. The clock arrivals of the register
taps, read in a session of the SS corner alone on ``6_final`` with its extraction (sinks
reached through buffers only):

.. code-block:: text

   tap                               sinks   arrival (ps)      mean
   clock_tap_east_0_registers            6   511.2 to 511.4   511.3
   clock_tap_east_1_registers           12   514.6 to 515.3   515.1
   clock_tap_east_2_registers          570   551.5 to 565.7   557.7
   clock_tap_east_3_registers          218   539.9 to 559.0   548.6
   clock_tap_east_4_registers           76   576.7 to 586.6   582.3
   clock_tap_east_5_registers          109   568.4 to 587.3   573.9
   clock_tap_west_1_registers            2   743.8 to 744.7   744.2
   clock_tap_west_2_registers          151   772.3 to 802.7   777.2
   clock_tap_west_3_registers          484   755.0 to 798.5   777.5
   clock_tap_west_4_registers          292   705.3 to 714.4   709.7

The west taps come 150 to 250 ps after the east ones. From the root to
``clock_tap_west_3`` the trunk passes nine BUFx24 buffers, most of them joined by 180 to
350 um of M6 and M7; six of the steps, wire and buffer together, take 68 to 121 ps each at
SS in the extraction. ``clock_wests_2_net``, 71 um of M6 and
259 um of M7, extracts to 78.2 fF and 4.5 kohm in all, 0.24 fF/um against the 0.15 to
0.18 fF/um of the platform's layer estimates, and the trunk nets carry no non-default rule
(only the tap nets below them have the tree builder's), so they sit beside the top's signal
wires over the slices. The delay stages that ``post_cts.tcl`` balanced on estimated wires are
therefore out of balance once routed. Not changed in this session: a wide, double-spaced
rule on the trunk nets and a balance on extracted delays are the next step.

The worst setup path (sign-off, func, SS) is a register-file read,
``u_reg_file/read_quarter[1]`` to ``read_data[1]``, whose launch is on a late west tap.

Hold ECO with delay cells
-------------------------

``flow/scripts/hold_eco.tcl`` (``make top-hold``) puts delay cells (HB4xp67, HB2xp67 and
HB1xp67, RVT) ahead of register and slice input pins short of hold, a cell a round while the
pin keeps 30 ps of setup beyond the cell's SS delay, legalizes only the new cells (the others
locked), strips the wires of the nets on them and routes them again. It is not part of the
default flow (``TOP_FINAL_SOURCE`` stays ``5_4_eco``).

- On a copy of the first routed top (no detailed route): 2,180 cells in four rounds, hold
  endpoints in the session 1,451 to 160 (those 160 have no setup room), largest legalization
  move 4.5 um.
- In the chain after this route's ECO it placed 1,677 cells and stopped at
  ``detailed_route`` on deprecated layer arguments (DRT-0509); fixed.
- Run again on a copy of this route's ``5_4_eco`` with three threads: 1,677 cells, 45 hold
  endpoints left in the session (before it, 1,178); the detailed route grew to 35.4 GB and
  stopped after 29 minutes with DRT-1231 (``u_reg_file/g_pred[9].mask[15]/SE`` without an
  access point), at 30% of its first pass with 849 violations.

The delay-cell ECO therefore has no routed result. Its detailed route needs the nets of pins
that lose their access points stripped too, and the memory of a full route.

Sign-off
--------

``signoff run signoff/lvc_top.toml -j 11`` on ``6_final``: every check ran, in 43 minutes,
drc the longest (43 minutes on 642 windows).
Its routing check was stopped by the kernel for memory (a tile session of 15 GB) while the
hold ECO's detailed route ran beside it; ``--only routing`` alone then passed (6 of 6 items,
22 minutes). The run was repeated whole with ``--record`` (51 minutes) and the top's misses listed in
``signoff/pending``:

.. code-block:: text

   SIGNOFF OPEN lvc_top (not signed off): 24 passed; open: drc, slack, clocks, electrical,
   levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result
   * - slack
     - setup -524.0 ps at SS in func and bist (1,427 of 17,837 endpoints), -328.7 ps TT,
       -218.9 ps FF; scan outputs -85.4 ps at SS; hold -70.3 ps at FF in every mode
       (``probe_data[51]`` to ``u_probe_stage/input_data[51]``, 1,602 endpoints), -40.7 ps
       TT, -35.9 ps SS; output hold -12.0 ps at FF
   * - clocks
     - port registers of ``clk`` spread 137.1 ps about their mean (limit 50); clock slew
       72.2 ps at TT at 31 of 6,586 pins (limit 60)
   * - electrical
     - 582 slew misses at SS, worst 1.241 ns at ``u_reg_file/wire33490/A``; ``reg_rst_n``
       meets logic with no buffer
   * - drc
     - ``rule/M4.W.3``: 5,092 markers in the 642 windows checked of 3,210; 384,568 markers
       in 16 rules that stock blocks break are not judged
   * - routing
     - passes: no shorts (``trim_grid.tcl``), no opens, no router violations
   * - grid, ir, macros, crossings, gatesim, lvs
     - pass; each failed or was not run on the first routed top. Static drop 0.93% on VDD
       and 0.98% on VSS at TT (limit 1.2%); power 396.3 mW on the workload at TT
   * - record
     - the run's 16 figures written to ``runs/signoff.csv`` for the first time
   * - levels
     - open, as the slice (its VSS drop)

M4.W.3
~~~~~~

Every marker lies on an M4 enclosure of 216 x 96 nm in the via array
``VIA_via4_5_216_96_2_1_250_58``, where a strap of the slice's grid on M5 meets M4. 96 nm is
an even multiple of M4's minimum width, which the rule forbids. The arrays belong to the
slice's GDS: the same shape stands at the same place in the slice. The slice's own drc run
drew 58 of its 288 windows and reported none.

``scripts/drc_recheck.py`` (``make drc-recheck``) runs the flow's deck again on the uncut
GDS, 3 um round each group of markers. On this run's list, first with ``--groups 40`` and
then whole (10.5 minutes):

.. code-block:: text

   drc_recheck: 3256 markers of M4.W.3 in 40 cuts (of 66 groups) with 3.0 um round them;
   3256 stand in the uncut layout, 0 do not
   drc_recheck: 5092 markers of M4.W.3 in 66 cuts (of 66 groups) with 3.0 um round them;
   5092 stand in the uncut layout, 0 do not

On the first routed top's unfinished drc, 206 markers of V0.AUX.1-2, M4.W.5, M3.W.1 and
M3.A.1 lay within 0.1 um of their window's edge, and the same script, in its first form,
reported none of them in the uncut layout; that form read subcell markers in the wrong
coordinates, and that list was not checked again with the corrected script. This run's drc
reported no rule of theirs.

Netlist simulations on the routed top
-------------------------------------

- ``make sim-scan SIM_STAGE=6_final``: the slice passes (32 chains, 11,144 flops, longest
  349, 37 s of simulation), and the top with eight slices passes (275 chains, 95,738 flops,
  longest 361, compiled in 66 s, 453 s of simulation).
- ``make sim-bist SIM_STAGE=6_final``: 64 of 64 macros pass, the fault run is caught at
  slice 4, memory 4, address 85 (record ``2026-12-25-sim-bist``).

Clock insertion and flat timing
-------------------------------

``make clock-insertion`` on both levels' sign-off parasitics, SS with late derates, 309 s:

.. code-block:: text

   clock_insertion: top   flop    6496 sinks, late arrival  471.6 to  802.7 ps, mean  659.1 ps
   clock_insertion: slice flop   89152 sinks, late arrival  568.4 to  713.2 ps, mean  641.6 ps
   clock_insertion: slice macro    128 sinks, late arrival  559.3 to  673.2 ps, mean  618.5 ps
   clock_insertion: insertion delay 802.7 ps (at most 595), skew 331.1 ps (at most 100) over 95776 sinks

``make targets-report`` on both levels' sign-off runs judged every target for the first
time: 2 missed, none unjudged. Slice utilization 56.3% (target 54 +/- 2) and the slice's
static drop 0.86% (its share 0.8%) miss; the top's drop 0.98% (share 1.2%), both levels
together 1.84% (at most 2.0%), the seven channels of 10.8 um, SLVT (slice 21.3%, top 22.4%,
whole design 21.4%), the feed points of both levels and the bench's figures pass.

``make flat-timing FLAT_OPTIONS='--jobs 2'``: both levels' final netlists, each slice's
sign-off SPEF per instance, every mode at SS and FF; six sessions of 14 to 15 minutes, two at
a time. 16 findings:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup worst (ps), failing endpoints
     - Hold worst (ps), failing endpoints
     - Boundary paths over 610 ps (top), over 200 ps (slice)
   * - func and bist, SS
     - -524.0, 1,853 (``u_reg_file/read_data[1]``)
     - -5.3, 2 (``u_reg_bridge/result_done[3]``)
     - 431 (worst 862.6 ps, ``cfg_rvalid`` of slice 7), 3,074 (worst 269.9 ps, ``cfg_valid``)
   * - func and bist, FF
     - -218.9, 233
     - -82.2, 854 (``u_probe_stage/input_data[51]``)
     - none
   * - shift, SS
     - +155.5
     - -36.2, 45 (``u_reg_file/g_pred[20].mask[0]/SI``)
     - 431, 3,075
   * - shift, FF
     - +420.5
     - -82.2, 1,616
     - none

By prefix at func SS, the top's share reaches 732.0 ps on ``bcast_``, 631.2 on ``bist_``,
862.6 on ``cfg_``, 706.5 on ``evt_`` and 611.2 on ``rpt_``; the slice's share 265.9, 251.0,
269.9, 207.9 and 252.8 ps. The worst boundary hold is on ``cfg_rdata[0]`` of slice 3
(-103.5 ps at FF without pessimism removal). Setup agrees with sign-off's at its own level
(-524.0 ps); the top's late west trunk adds to every budget.
