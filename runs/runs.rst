Runs
====

Each row is a run that decided something. Timing is setup at SS with 5% derates and 30 ps
uncertainty, with ideal clocks up to placement and the built tree after it. Hold is at FF with
8 ps, and DRC is the router's count.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 8 10 8 20

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``2026-12-23-slice-synth``
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 66,378 cells, 13,140 um2 with macros
   * - ``2026-12-23-slice-place``
     - placement
     - -33.4
     - -33.4
     - not run
     - not run
     - not run
     - 68,533 cells, core 26,706 um2, 53.8%
   * - ``2026-12-23-top-place``
     - placement
     - -1,117.3
     - -930,205
     - not run
     - not run
     - not run
     - 26,386 cells, core 288,835 um2
   * - ``2026-12-23-bench``
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - 12 runs pass
   * - ``2026-12-24-bench``
     - RTL bench, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - 12 runs pass; 100% lines and branches; mutants 26 of 30, 18 of 20
   * - ``2026-12-24-top-place``
     - placement
     - +5.1
     - 0
     - not run
     - 53 (trial, 10 iterations)
     - not run
     - 31,231 cells, core 304,806 um2
   * - ``2026-12-24-slice-place``
     - detailed route
     - -22.3
     - -392.9
     - -4.1 (4 endpoints, FF)
     - 0
     - 0
     - 76,017 cells, 56.5%
   * - ``2026-12-24-slice-route``
     - routed, ECO, GDS
     - +3.2
     - 0
     - -4.1
     - 0
     - 0
     - 76,017 cells, 10,388 um2, 56.5%
   * - ``2026-12-24-slice-rebuild``
     - resynthesised, routed, ECO, GDS, sign-off
     - +1.4 (+5.6 in sign-off)
     - 0
     - +2.8 (-0.3 in sign-off)
     - 0
     - 0
     - 75,123 cells, 10,322 um2, 56.2%
   * - ``2026-12-24-flat`` (rebuilt slice)
     - slice ``6_final``, top ``4_cts``, flat
     - -149.8
     - --
     - +4.9 (SS), -12.5 (FF)
     - --
     - --
     - insertion 565.9 ps, skew 56.4 ps; 65 paths over 610 ps, 1,039 over 200 ps
   * - ``2026-12-24-sim-scan``, ``-sim-bist``
     - slice ``6_final``, top ``4_cts``, netlist
     - --
     - --
     - --
     - --
     - --
     - scan 275 chains pass; BIST 64 of 64 pass, fault caught
   * - ``2026-12-24-top-cts``
     - clock tree, global route (failed)
     - -91.7
     - -5,319
     - +4.9
     - 14 (GRT-0116)
     - not run
     - 44,000 cells, 76.5%
   * - ``2026-12-24-slice-margins``
     - slice to GDS and full sign-off
     - +5.3 (sign-off +5.3)
     - 0
     - +4.5 in sign-off
     - 0
     - 0
     - 75,277 cells, 10,342 um2, 56.3%; ``SIGNOFF OPEN`` (ir: VSS 0.855%)
   * - ``2026-12-24-top-route`` (first tree)
     - clock tree, global route
     - -525.9
     - -172,750
     - -12.0
     - 64
     - not run
     - 52,972 cells, 19,756 hold buffers
   * - ``2026-12-24-top-route`` (second tree)
     - clock tree, global route
     - -65.4
     - -232
     - +4.9
     - 14 (kept for detailed routing)
     - see the record
     - 46,645 cells, 76.5%, 13,683 hold buffers
   * - ``2026-12-24-top-route`` (second tree)
     - detailed route
     - -665.1
     - -203,825
     - -102.0, 1,804 endpoints
     - --
     - 0
     - 46,645 cells; insertion 709.5 ps
   * - ``2026-12-24-top-route`` (second tree)
     - routed ECO, GDS
     - -501.3
     - -113,461
     - -101.8, 1,451 endpoints
     - --
     - 0
     - 46,645 cells, 76.5%, GDS written
   * - ``2026-12-25-top-signoff`` (first routed top)
     - sign-off, drc left out
     - -501.3
     - -106,900 (func, SS)
     - -101.8, 1,597 endpoints
     - --
     - not run
     - SIGNOFF FAIL, 18 checks passed, lvs passes
   * - ``2026-12-25-top-signoff`` (third tree)
     - clock tree
     - -48.5
     - -170
     - +9.6
     - --
     - --
     - 46,251 cells, 76.5%, insertion 590.4 ps
   * - ``2026-12-25-top-signoff`` (third tree)
     - global route, setup repair
     - -59.1
     - -1,780
     - -75.7
     - 9
     - --
     - before the incremental route of the repaired nets
   * - ``2026-12-25-top-signoff`` (third tree)
     - global route, saved
     - -708.6
     - -84,135
     - -75.7
     - see the record
     - --
     - incremental route not resistance-aware
   * - ``2026-12-25-top-signoff`` (third tree)
     - global route, resistance-aware incremental route
     - -191.8
     - -16,678
     - -44.1, 846 register endpoints
     - 9
     - --
     - 46,977 cells, 76.5%, insertion 669.7 ps
   * - ``2026-12-25-top-fourth-route``
     - detailed route
     - -636.2
     - -323,147
     - -92.6, 1,378 endpoints
     - --
     - 0
     - insertion 802.7 ps, west trunk late
   * - ``2026-12-25-top-fourth-route``
     - routed ECO, final
     - -524.0
     - -210,624
     - -79.8, 1,137 endpoints
     - --
     - 0
     - 46,977 cells, 76.5%, SLVT 22.4%
   * - ``2026-12-25-top-fourth-route``
     - full sign-off, drc included
     - -524.0
     - -204,400 (func, SS)
     - -70.3, 1,602 endpoints
     - --
     - M4.W.3, 5,092 markers
     - SIGNOFF OPEN, 24 checks passed
   * - ``2026-12-25-top-fifth-route``
     - slice GDS with the memory stand-in, full sign-off
     - +5.3
     - 0
     - +4.5
     - --
     - 0 (58 windows)
     - SIGNOFF OPEN, 26 checks passed; open: ir (VSS 0.855%)
   * - ``2026-12-25-top-fifth-route``
     - top, fourth tree, global route
     - -111.8
     - -1,034
     - -74.6, 1,519 register endpoints
     - 1
     - --
     - 42,450 cells, 76.4%, insertion 628.9 ps
   * - ``2026-12-25-top-fifth-route``
     - detailed route
     - -204.9
     - -11,105
     - -58.7, 1,171 endpoints
     - --
     - 0
     - insertion 737.5 ps; slices' clk pins 312 to 341 ps
   * - ``2026-12-25-top-fifth-route``
     - routed ECO, final
     - -204.9
     - -5,377
     - -49.2, 752 endpoints
     - --
     - 0
     - 42,450 cells, 76.4%, SLVT 16.2%
   * - ``2026-12-25-top-fifth-route``
     - full sign-off, drc included
     - -175.2
     - -3,632 (func, SS)
     - -49.2, 991 endpoints
     - --
     - no judged marker
     - SIGNOFF FAIL on three stale pending rows (removed); slack, clocks, electrical OPEN with them updated
   * - ``2026-12-25-top-timing-eco``
     - timing ECO, first run (not taken)
     - -268.8
     - -16,803
     - -26.3, 224 endpoints
     - --
     - 0
     - 43,993 cells, 76.5%; 1,017 delay cells, 518 slew buffers
   * - ``2026-12-25-top-timing-eco``
     - timing ECO, second run (not taken)
     - -260.0
     - -36,825
     - -11.1, 94 endpoints
     - --
     - 0
     - 44,872 cells, 76.5%; 1,896 delay cells, 521 slew buffers
   * - ``2026-12-25-top-timing-eco``
     - full sign-off of the fifth route's final, scan ports' setup false outside shift
     - -47.5
     - -652 (func, SS)
     - -49.2, 991 endpoints
     - --
     - no judged marker
     - SIGNOFF FAIL on crossings (scan_in into slices, now listed) and two stale rows (removed); port skew and output setup pass
   * - ``2026-12-26-top-timing-eco-resistance``
     - timing ECO, third run (resistance-aware incremental route, 20 ps hold margin)
     - -74.9
     - -7,804
     - +2.7
     - --
     - 0
     - 48,874 cells, 76.6%; 5,898 delay cells, 521 slew buffers
   * - ``2026-12-26-top-timing-eco-resistance``
     - threshold-voltage ECO on it (``5_6_vt``)
     - -16.6
     - -112
     - +2.8
     - --
     - 0
     - 420 gates faster, 14 slower, 19 slew drivers faster; SLVT 14.4%
   * - ``2026-12-26-top-timing-eco-resistance``
     - sign-off of the ``5_6_vt`` final (stopped in drc)
     - -16.6
     - -112 (func, SS)
     - -16.1, 253 endpoints
     - --
     - 452 routing markers at the trunk
     - slew 47 pins at SS; port buffers pass; every check that reported passes but slack, electrical and routing
   * - ``2026-12-26-top-timing-eco-resistance``
     - trunk repair on ``5_6_vt`` (``5_7_trunk``, not taken)
     - -36.9
     - -893
     - -33.2, 386 endpoints
     - --
     - 0
     - 36 trunk nets and 662 signal nets routed again; the clocks moved
   * - ``2026-12-26-top-trunk-width``
     - second timing ECO on ``5_6_vt`` (``5_7_timing``), trunk read at its width; trunk wires copied back
     - -12.0
     - -55
     - +8.8
     - --
     - 0
     - 1,121 delay cells; 260 nets beside the trunk routed again
   * - ``2026-12-26-top-trunk-width``
     - threshold-voltage ECO and final (``5_8_vt``, ``6_final``)
     - -12.0
     - -12
     - +8.8
     - --
     - 0
     - 50,055 cells, 7,316.9 um2; sign-off: routing and drc pass, hold passes, setup -12.0 ps at 1 endpoint, 50 slew misses
   * - ``2026-12-26-top-slew-split``
     - third timing ECO on ``5_8_vt`` with the slew split (``5_9_split``)
     - +6.0
     - 0
     - +10.5
     - --
     - 1
     - 683 split buffers, 17 nets under the wide rule, 153 delay cells; route 3 h 33 min
   * - ``2026-12-26-top-slew-split``
     - threshold-voltage ECO and final (``5_10_vt``, ``6_final``)
     - +12.9
     - 0
     - +10.5
     - --
     - 1
     - 50,891 cells, 7,505.3 um2; sign-off: setup and hold pass, 2 slew misses, routing fails on 8 markers
   * - ``2026-12-26-top-fix``
     - fourth timing ECO on ``5_10_vt``: split over 320 ps, marker nets routed again (``5_11_fix``)
     - +12.8
     - 0
     - +10.6
     - --
     - 1
     - 8 split buffers, 1 net under the wide rule, 4 named nets; route 1 h 15 min, 10 threads; a first run at 280 ps was killed for memory
   * - ``2026-12-26-top-fix``
     - notch fill and final (``5_12_notch``, ``6_final``)
     - +12.8
     - 0
     - +10.6
     - --
     - 0
     - 50,899 cells, 7,507.4 um2; sign-off: setup, hold and slew pass; routing 9 markers (4 the fill's), drc 2 (the fill's)
   * - ``2026-12-27-top-markers``
     - slice rail vias and final (``5_5_rail_vias``, ``6_final``)
     - +5.3
     - 0
     - +4.5
     - --
     - 0
     - 21 VSS via stacks added, 19 blocked; sign-off: ``SIGNOFF PASS``, VSS drop 0.69%, VDD 0.79%
   * - ``2026-12-27-top-markers``
     - narrowed jog and the marker nets routed again (``5_12_narrow``, ``5_13_fix``)
     - +12.9
     - 0
     - +10.7
     - --
     - 0
     - 1 piece narrowed, 6 nets stripped, no cell edit; route 1 h 18 min, 10 threads, 37.9 GB
   * - ``2026-12-27-repairs``
     - RTL bench with the repairs run, coverage, mutants
     - --
     - --
     - --
     - --
     - --
     - 12 runs pass; 100% lines and branches; mutants 26 of 30, 18 of 20 on the current RTL (25 of 30 on 43e2690)
   * - ``2026-12-27-repairs``
     - slice of commit 43e2690: routed, threshold-voltage ECO, rail vias, final
     - -7.7
     - -21.7
     - +1.0
     - 0
     - 0
     - 79,872 cells, 58.3%; 30 slew misses; 16 via stacks, 24 blocked; the slice timing ECO stopped on DRT-1231; not signed off
   * - ``2026-12-27-repairs``
     - slice of the current RTL: routed, threshold-voltage ECO, rail vias, final, sign-off
     - 0.0 (+1.1 in sign-off)
     - 0
     - -30.8 (-25.8 in sign-off)
     - 0
     - 0
     - 80,080 cells, 58.4%; 30 slew misses; 13 via stacks, 27 blocked; ``SIGNOFF FAIL`` on slack, electrical and record; drop 0.73% VSS, 0.78% VDD
   * - ``2026-12-27-repairs``
     - slice timing ECO on the whole slice, gcell-line strip (``5_6_timing``)
     - -0.9
     - -0.9
     - -8.0 (flow's mode)
     - 0
     - 0
     - 80,112 cells, 58.5%; no slew miss; 4 delay cells; route 34 min, 8 threads, 30.3 GB
   * - ``2026-12-27-repairs``
     - second slice timing ECO (``5_7_timing``), final, sign-off
     - +0.5 (+0.6 in sign-off)
     - 0
     - -4.8 (+0.4 in sign-off)
     - 0
     - 0
     - 80,116 cells, 58.5%; 1 buffer removed, 5 delay cells; ``SIGNOFF PASS``; drop 0.67% VSS, 0.78% VDD; 47.1 mW
   * - ``2026-12-27-repairs``
     - top of the current RTL: placement, tree, global and detailed route (``5_route``)
     - -136.9
     - -10,072
     - -78.6
     - 0
     - 0
     - 41,774 cells, 76.5%; route 3 h 33 min, 10 threads, 33.9 GB; drawn without the slices' macro grid and set aside
   * - ``2026-12-28-top-grid``
     - top timing ECO and threshold-voltage ECO on the first route (``5_6_vt``)
     - +12.7
     - 0.0
     - -37.1
     - 0
     - 0
     - 48,452 cells, 76.7%; route 2 h 36 min, 10 threads, 38.1 GB; no slice supply pin on the grid (PSM-0069); set aside
   * - ``2026-12-28-top-grid``
     - top global route again, the slices on the grid (``5_1_grt``)
     - -6.2
     - -6.2
     - -32.3
     - 0
     - --
     - 41,771 cells, 76.5%; 17 min 25 s
   * - ``2026-12-28-top-grid``
     - top detailed route again (``5_route``), the slices on the grid
     - -117.9
     - --
     - -78.9
     - 0
     - 0
     - 76.5%; 3 h 03 min, 10 threads, 33.5 GB; insertion 638.5 ps
   * - ``2026-12-28-top-grid``
     - top threshold-voltage ECO (``5_4_eco``) and timing ECO (``5_5_timing``) on that route
     - -94.1; -16.2
     - --
     - -70.5; +20.0
     - 0
     - --
     - 93 slew misses after the VT ECO; the timing ECO lost 16.7 ps on its global routes and its guard stopped it before detailed routing; build folder lost with the machine
   * - ``2026-12-28-rebuild``
     - slice rebuilt from synthesis, final from ``5_7_timing``, sign-off with the new bench
     - +0.5 (+0.6 in sign-off)
     - 0
     - -4.8 (+0.4 in sign-off)
     - 0
     - 0
     - 80,116 cells, 58.5%; ``SIGNOFF PASS``, 27 checks; mutants 29 of 30; every figure as before the rebuild
   * - ``2026-12-28-rebuild``
     - top rebuilt from synthesis: global route with the last repair without buffers (``5_1_grt``)
     - +1.3
     - 0.0
     - -33.9
     - 0
     - --
     - 41,524 cells, 76.5%; -106.0 ps before the last repair
   * - ``2026-12-28-rebuild``
     - top detailed route (``5_route``) from that global route
     - -161.1
     - --
     - -117.2
     - 0
     - 0
     - 76.5%; 2 h 34 min, 10 threads, 34.0 GB; insertion 646.5 ps
   * - ``2026-12-28-rebuild``
     - top threshold-voltage ECO (``5_4_eco``) on that route
     - -124.8
     - --
     - -106.2
     - 0
     - --
     - timing ECO after it: +15.2 ps after its setup repair, hold -10.1 ps after 7,536 delay cells; ended with the session in its global route; build folder lost with the machine
   * - ``2026-12-29-third-build``
     - slice and top from synthesis a third time; slice to its final, top to global route (detailed route in the next row)
     - +0.5 (slice); +1.2 (top ``5_1_grt``)
     - 0; 0.0
     - -4.8; -33.9
     - 0
     - 0 (slice)
     - every slice stage as before; top global route within 0.1 ps of the record before (it read the slice's ``5_route`` views); top hold misses all register to register behind late gated branches and across taps
   * - ``2026-12-29-third-build``
     - top detailed route (``5_route``) and threshold-voltage ECO (``5_4_eco``)
     - -161.1; -124.8
     - --
     - -117.2; -106.2
     - 0
     - 0
     - 2 h 33 min, 10 threads, 34.4 GB, every figure as in session 17; worst hold misses at the leaves of clock_tap_east_3 (registers about 100 ps after the mean)
   * - ``2026-12-29-third-build``
     - top timing ECO (``5_5_timing``) on that VT ECO
     - +15.2 extracted; -295.3 on the global routes after the edits
     - --
     - -10.1 after 7,536 delay cells
     - --
     - --
     - stopped by its guard (306.7 ps lost against 10 allowed) before its detailed route; worst path through a slew-repair buffer legalised into the west strip, 244 um from its load (420.5 ps on one stage)
