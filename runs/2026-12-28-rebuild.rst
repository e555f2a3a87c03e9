Both levels again from synthesis on a new build folder
======================================================

The machine that held the build folder was replaced between sessions, so every database of
the runs before was gone. This session rebuilt both levels of the current RTL from the
committed files, in ``/var/cache``, with ten threads for the slice and five for the top
while the two ran side by side.

Slice
-----

``make slice-cts`` and then ``make slice-final`` on ten threads. Every stage so far read the
same as in the record "Repairs of the overdue window, the clear's beat and the register
bridge, and a new slice layout": the flow repeats exactly with the thread count pinned.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other
   * - synthesis
     - --
     - --
     - 73,802 cells, 11,412 flops
   * - clock tree (``4_cts``)
     - -34.4 ps
     - -0.7 ps
     - utilization 58.3%, insertion 284.6 ps
   * - global route (``5_1_grt``)
     - -22.1 ps
     - -12.6 ps (14 endpoints)
     - overflow 0, insertion 303.0 ps on global-route estimates
   * - detailed route (``5_route``)
     - -29.8 ps
     - -34.6 ps (29 endpoints)
     - 58 min 48 s, peak 28.4 GB, 0 violations; insertion 277.9 ps
   * - threshold-voltage ECO (``5_4_eco``)
     - 0.0 ps
     - -30.8 ps (18 endpoints)
     - 80,080 cells
   * - rail via stacks (``5_5_rail_vias``)
     - --
     - --
     - 13 stacks added, 27 of 40 crossings blocked
   * - timing ECO (``5_6_timing``)
     - -0.9 ps
     - -8.0 ps (15 endpoints)
     - 80,112 cells, utilization 58.5%
   * - second timing ECO (``5_7_timing``), final
     - +0.5 ps
     - -4.8 ps (10 endpoints, in the flow's mode)
     - 80,116 cells; detailed route 23 min 36 s, peak 31.3 GB

The slice's sign-off on this final, with the bench that has the two solid-background BIST
trials and the ``bounds_high`` case (``signoff run signoff/lvc_slice.toml -j 5 --record``,
37 minutes beside the top's global route):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 659 s
   PASS  bench        15 of 15 items passed, 1210 s
   PASS  gatesim      24 of 24 items passed, 2016 s
   PASS  ir           2 of 2 items passed, 2059 s
   PASS  drc          3 of 3 items passed, 2121 s
   PASS  mutants      2 of 2 items passed, 2233 s
           note: survivor 15 (all): rtl/lvc_watchdog.sv:256: u_unit3.u_watchdog.check_fairness[18] stuck at 0 (Yosys's $dff, pin Q, bit 18 of 24)
   SIGNOFF PASS lvc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +0.6 ps and hold +0.4 ps, drop 0.67% on VSS and 0.78% on VDD (0.8% each), power
47.1 mW: every figure it wrote to ``runs/signoff.csv`` equals the one there, which left the
file unchanged. The mutant draw catches 29 of 30.

On the same final, ``scripts/macro_test_logic.py --slice-only`` and the slice's scan shift:

.. code-block:: text

   macro-test-logic: PASS (8 macros; 640 input pins with 4692 paths, the worst with 1 gate of
   test logic into u_unit0_queue_mem/u_sram/u_macro/csb0; 512 read-data pins with 14256 paths,
   the worst with 0 gates of test logic; 0 findings; 8 s)
   sim-scan: PASS (lvc_slice at 6_final: 32 chains, 11344 flops, longest 355, 67 s of simulation)

Slice views for the top's early stages
--------------------------------------

``flow/scripts/write_views.tcl`` timed every stage without a final extraction with ideal
clocks, so a view of ``4_cts`` or of a routed stage before the final left the slice's own
insertion out of its arcs. It now propagates the clock from the tree's stage on, on
placement estimates before routing, and reads a routed stage's extraction from its stage
report. The top's synthesis and placement read views of the slice's ``4_cts``; its clock
tree reads views of the slice's ``5_route``, whose insertion is the routed one (a tree
balanced on ``4_cts`` latency, about 20 to 40 ps high, would leave hold short on the final
views). The stages from the top's global route on read the final views once the slice's
final is written.

The slice's LEF from ``5_route`` is the same, byte for byte, as the final's, and the
clock-tree paths of the SS view differ by less than 0.4 ps (199.6 to 254.7 ps against
199.7 to 254.4 ps), so the top's tree is balanced to the final slice's insertion.

On the ``4_cts`` view, ``cfg_rvalid``'s clock-to-output arc at SS is 453.3 ps at the
smallest load, of which about 250 ps is the slice's tree.

Top
---

``make top-report top-check`` on five threads, beside the slice's route, took 20 minutes:

.. code-block:: text

   lvc_top at 3_place
   cells 31030, 5491.1 um2; taps 521.7 um2; macros 225815.0 um2
   utilization 76.1%
   setup WNS -2.8 ps, TNS -4.1 ps
   check_floorplan: PASS

The top's clock tree (``make top-cts``, five threads, 16 min 23 s) on the views of the
slice's ``5_route`` read the slice's insertion as 199.6 to 254.7 ps at SS and 143.8 to
192.6 ps at FF:

.. code-block:: text

   lvc_top at 4_cts, wires from placement
   cells 40874, 6584.5 um2; macros and taps 226336.8 um2; utilization 76.4%
   setup WNS -1.1 ps, TNS -1.6 ps (SS)
   hold WNS -35.8 ps, TNS -8466.9 ps, 552 register endpoints below zero (FF)
   insertion 609.0 ps late at SS, at u_report_merge/output_select[3]$_SDFF_PP0_/CLK

Global route: a last repair without buffers
-------------------------------------------

The first global route (``make top-grt``, five threads, 55 minutes, 21 min 23 s of it in
the router) ended with no overflow, and then setup at -106.0 ps, TNS -18,124.3 ps at SS.
The setup repair had reached +3.9 ps by its own count; after it, the slew repair on
placement wires buffered 197 nets, the legalisation moved cells up to 119.7 um, and the
incremental route of the changed nets left the event counters' preset registers
(``u_event_counters/preset_high[*]``) behind a long-wire buffer that drove 61.6 fF, 197 ps on
one stage:

.. code-block:: text

   u_event_counters/wire43575/Y (BUFx16f_ASAP7_75t_R)   cap 61.56  delay  35.54  1020.00
   u_event_counters/wire30420/Y (BUFx16f_ASAP7_75t_SL)  cap  1.13  delay 197.15  1217.16
   ...
   -106.04   slack (VIOLATED)

On that database, a setup repair that adds no buffer (sizes, flavours and pin swaps) took
the same routes to +2.3 ps with no failing endpoint in 32 s. ``global_route.tcl`` now ends
with that repair (``LVC_GRT_SIZING``), legalises the resized cells and routes their nets
again. The stage run again from ``4_cts`` repeated the first run up to its repair and then
read:

.. code-block:: text

   global_route: repaired
   worst slack max -106.0
   global_route: sized
   worst slack max 1.2
   tns max 0.0

   lvc_top at 5_1_grt, wires from global route
   cells 41524, 6793.5 um2; macros and taps 226336.8 um2; utilization 76.5%
   setup WNS 1.3 ps, TNS 0.0 ps (SS)
   hold WNS -33.9 ps, TNS -12335.7 ps, 1145 register endpoints below zero (FF)
   insertion 572.7 ps late at SS, at u_probe_stage/g_group[0].group_vector[22]$_DFF_P_/CLK

The last repair resized 80 cells (32 to a larger size, 48 to a faster flavour), removed 4
buffers and swapped the pins of 5 gates; the legalisation after it moved no cell more than
0.6 um. The full route had no
overflow; each incremental route after it reports one edge of no capacity used once
(``u_reg_file/net43706`` first), which the detailed router settles or marks.

.. image:: images/lvc_top_rebuild_grt.png
   :alt: lvc_top of the rebuild after global routing, cells coloured by module

Detailed route and ECOs
-----------------------

``make top-route top-eco`` on ten threads, from this global route, alone on the machine. The
figures were read from the run's log at the time; the build folder and its logs were lost
with the machine before the next session.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other
   * - detailed route (``5_route``)
     - -161.1 ps
     - -117.2 ps (1,117 endpoints)
     - 0 violations after the passes' 22,857, 3,549, 2,338, 198, 26, 16, 16 and 0;
       2 h 34 min, peak 34.0 GB; insertion 646.5 ps, utilization 76.5%
   * - threshold-voltage ECO (``5_4_eco``)
     - -124.8 ps
     - -106.2 ps (842 endpoints)
     - worst at the register file's reads (``u_reg_file/pred_rdata[*]``), as on the earlier
       routes; the event counters' ``preset_value`` at -74.8 ps

From global route to the extracted detailed route, setup fell by 162 ps and hold by 83 ps,
and the latest insertion rose by 74 ps (572.7 to 646.5 ps), so the global route's clock wires
read faster than the routed ones by about that much.

``make top-timing`` on ten threads then ran from ``5_4_eco``. Its log showed, in order:
setup +11.3 ps on the global routes before the edits; -124.8 ps on the extracted wires;
-67.3 ps after the slew repair; +15.2 ps after the setup repair; six rounds of hold repair
with 7,536 delay cells in all (125, 401, 347, 236, 148 and 94 of them on the short paths of
register pins without setup room), which left hold at -10.1 ps at 7 endpoints; a setup line
of -1,270.2 ps at no endpoint after the rounds (the artifact seen before, cause not found);
15,750 nets changed, 7,522 of them stripped, and 29,462 neighbouring nets stripped. It was in
its incremental global route when the session ended and the run with it, so neither its
guard's reading nor a database came out of it.

Not run
-------

The top's timing ECO to its end, the rest of its ECO chain, final and sign-off; the netlist simulations at the top
(scan shift, BIST), ``make macro-test-logic`` on the top, flat timing, clock insertion and the
targets report; ``make signoff``.
