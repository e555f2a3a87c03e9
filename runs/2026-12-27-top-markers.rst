Top: the last routing markers; slice: via stacks on the halo rails
====================================================================

Built in ``/var/cache`` with the committed flow at this record's commit: the top from the
fourth timing ECO's ``5_11_fix`` database (record "Top: fourth timing ECO on the sign-off
markers, and a notch fill"), the slice from the fifth route's ``5_4_eco`` (record "Memory
stand-in layout, and the top's fourth clock tree and fifth route").

Causes taken from the last runs
-------------------------------

Trunk markers. The router's copies of the clock trunk (``trunk_for_router``) were drawn
from ``wire_shapes``, which walks a wire with the path iterator. That iterator returns the
segments and vias of a wire but not the rectangles that the router adds to it (its
minimum-area patches, ``RECT`` in DEF). Decoding the trunk's and the ruled nets' wires on
``5_11_fix`` found 462 such rectangles; at the two places of the last record,
``clock_westnn_1_net`` carries an M5 rectangle 57 nm south of its via point (the M5 piece
then reaches 934.419 um) and ``clock_wests_2_net`` an M4 one to the east. These are the
"minimum-area extensions" that the last record inferred: the check does not grow the
pieces, the wire carries the patch. ``wire_shapes`` now returns the rectangles too
(``wire_patches``), and the 60 nm growth of the copies is gone. The router's check
(``drt::check_drc``) on ``5_10_vt`` over the three 3 um boxes of the last record, with the
trunk made special by the new ``trunk_for_router``:

.. code-block:: text

   285000: Corner Spacing     clock_wests_2_net / u_reg_bridge/net32196  M4 (37.549, 286.584)
   803000: Corner Spacing     net29043 / clock_westn_2_net               M4 (38.521, 804.504)
   933000: Metal Spacing, Lef58SpacingEndOfLine, 3 Lef58EolKeepOut
                              net27457 / clock_westnn_1_net              M5 (38.448, 934.403)

the markers of the ordinary reading, as sign-off's routing check saw them. The router thus
sees the trunk as sign-off does.

Wide-net gap. ``u_reg_bridge/net52467`` (the slew split's 160 nm rule) runs east on the M6
track at y = 371.024 um from x = 44.24 um; west of that, the same track holds
``u_reg_file/net52459`` (M6, 40.076 to 44.064 um), so the router jogs through M7 to the
track at 370.832 and draws a second 160 nm piece there (39.964 to 44.320 um), 32 nm from the
first where the spacing table wants 72 nm beside a wire wider than 32 nm. The M6 tracks at
370.448 and 371.344 hold two long buses (``net45915``, ``u_reg_bridge/net45838``, over 230 um
each). A fill makes a step, which M6's rectangles-only rule forbids (last record).

Slice drop. The slice's grid had no M2 to M5 stack at 40 of its 9,182 VSS rail and strap
crossings (none missing on VDD), all on the VSS rails at y = 33.48 and 85.32 um: the upper
edge of the memories' grid halo (the memory rows' top plus 1.08 um). The slice's worst VSS
point, ``clkbuf_3_4_0_clk_regs`` (151.254, 33.48 um; 5.98 mV, 0.855%), sits on the first of
them; from x = 149 to 159 um that rail read over 4.8 mV, where the next stacks east and
west were 10 um and more away.

The changes
-----------

- ``flow/scripts/trunk_shapes.tcl``: ``wire_shapes`` returns a wire's rectangles as well;
  ``trunk_for_router`` copies them; ``LVC_TRUNK_COPY_GROW`` removed. ``copy_wire`` is split
  into ``wire_ops`` (a wire's codec operations by name) and ``encode_wire``; on ``5_11_fix``
  2,854 nets (every ruled net and one in 20 of the rest) were read, rewritten and read back
  with the same operations and the same shapes.
- ``flow/scripts/narrow_jog.tcl`` (``make top-narrow``, stage ``5_12_narrow`` from
  ``5_11_fix``): for each ruled net, two of its M6 or M7 wires facing each other across a gap
  under 72 nm that no other metal of the net (wire, patch, via pad) fills get the shorter
  one drawn at the layer's width, by taking the rule off the one path that draws it; the
  stage stops if the gap is then still under 72 nm (FLW-1010), if a patch is in the gap, or
  if no single path draws the piece. Bad input, ``tests/cases/narrow_jog_bad_test.sh``
  (``make top-narrow-bad``, a 200 nm limit): PASS, FLW-1010 on
  ``u_report_merge/g_buffer[5].g_slot[0].slot_clk``, no database written. Its first try
  failed itself: the limit given on make's command line did not reach the stage, since the
  configuration set it with ``=``; it is ``?=`` now.
- ``make top-fix2`` (stage ``5_13_fix`` from ``5_12_narrow``): the timing ECO with no edit
  (no split, no repair, no port buffers, hold margin 0 ps), the six nets at the remaining
  markers stripped (``bcast_vector[40]``, ``net30794``, ``u_reg_bridge/net30054``,
  ``net25753``, ``net34969``, ``u_reg_file/net46038``), at most 10 router iterations on 10
  threads. ``top-final`` now from ``5_13_fix``. The first launch stopped at once on FLW-974
  (``bcast_vector[40]`` given without the database's escapes), as that check is meant to.
- ``flow/scripts/rail_vias.tcl`` (``make slice-rail-vias``, stage ``5_5_rail_vias`` from
  ``5_4_eco``): each rail and strap crossing of a supply net without a V2 array gets a copy
  of the net's own stack (``VIA23_1_6_36_36``, ``VIA34_1_4_58_52``,
  ``via4_5_216_32_1_1_250_58``) unless another net's shape on M2 to M5 or their cuts comes
  within ``LVC_RAIL_VIA_CLEARANCE`` (24 nm); the router's check then runs round each row of
  new stacks, and a marker within 0.5 um of one stops the stage, as do more blocked
  crossings than ``LVC_RAIL_VIA_BLOCKED_MAX`` (19). ``slice-final`` now from it. Bad input,
  ``tests/cases/rail_vias_bad_test.sh`` (2 um clearance): PASS, FLW-1014 with all 40
  blocked, no database written.

Runs
----

.. code-block:: text

   narrow_jog: u_reg_bridge/net52467 on M6, 40.028 370.816 to 44.256 370.848 um at the layer's width, gap 32 nm to 96 nm
   narrow_jog: 1 pieces narrowed in 245 nets under a non-default rule
   (router's check on 43 to 46 x 369.9 to 372.0 um of the narrowed database: no marker)

   timing_eco: with the extracted wires, setup WNS 12.8 ps at 0 endpoints, hold WNS 10.6 ps at 0 endpoints, 0 slew misses
   timing_eco: 6 named nets stripped; 0 nets on cells within 1.5 um of them stripped
   timing_eco: setup on the global routes -65.9 ps before the edits, -65.9 ps after
   trunk_shapes: 53 trunk nets special for the router, 5280 boxes copied
   detailed route, 10 threads: 438 violations after the first iteration, then 183, 149, 0;
   1 h 18 min, peak 37.9 GB

   top-final (flow report): setup WNS 12.9 ps (SS), hold WNS 10.7 ps (FF), SLVT 15.3%,
   insertion 726.3 ps late at SS

The router's first iteration counts violations over the whole top, most of them its own
reading of wires that sign-off passes (record "Top: second timing ECO with the clock trunk
read at its width"); the route ended with none. The top's netlist (``write_verilog`` of the
final, fillers, taps and end caps left out) is line for line the one of the fourth timing
ECO's final, on which the scan shift, scan port and BIST simulations passed (record "Top:
fourth timing ECO on the sign-off markers, and a notch fill"); they were not run again.

.. code-block:: text

   rail_vias: VSS: 445 rail pieces, 54 straps, 40 crossings without a stack
   rail_vias: VDD: 444 rail pieces, 54 straps, 0 crossings without a stack
   rail_vias: 21 stacks added, 19 blocked
   rail_vias: the router's check marks nothing within 0.5 um of the 21 new stacks

At y = 33.48 um the stacks went in at x = 55.08 to 68.04, 76.68 to 89.64, 150.12 and 163.08
to 180.36 um; at 85.32 um at 68.04 to 93.96 um. The 19 blocked crossings have a signal wire
on the next M2 track or an M3 or M4 wire across the stack: at 85.32 um, ``head_record[298]``
and ``[299]`` (M3 and M4) over 145.80 to 184.68 um and ``tag_read_data[28]``, ``[38]`` (M4)
over 55.08 to 63.72 um; at 33.48 um, single wires at 72.36, 93.96, 145.80, 154.44, 158.76
and 184.68 um. A first try at 50 nm clearance cleared 2 of the 40.

.. code-block:: text

   signoff run signoff/lvc_slice.toml --only ir (slice final from 5_5_rail_vias):
     pass drop/VSS: 0.69 % (at most 0.8), 4.83 mV at macro_clock_buffer_6 (186.03, 16.74)
     pass drop/VDD: 0.79257 % (at most 0.8), 5.55 mV at macro_clock_buffer_7 (186.03, 100.71)
     fail pending/drop/*: nothing fails under the pending row lvc_slice:ir:drop/*: remove the row

The row was removed. The stage added VSS stacks only; the VDD figure is that of the grid as
it was (the slice's earlier records give VDD only as passing). VDD stands 0.01% under its
limit.

Full sign-off of the slice on that final (``signoff run signoff/lvc_slice.toml -j 5
--record``, 37 minutes; a first start at ``-j 3`` beside the top's detailed route was killed
by the kernel for memory, as set up to be, before its end):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
        note: the deck ran on 58 of the die's 288 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lvc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its recorded figures are the fifth route's: setup +5.3 ps, hold +4.5 ps, 46.5 mW. The slice
views (LEF, Liberty at SS, TT and FF, each corner in a session of its own) were written again
from this final.

Full sign-off of the top's final (``signoff run signoff/lvc_top.toml -j 10 --record``, 59
minutes, after the slice's run above):

.. code-block:: text

   PASS  slack        45 of 45 items passed
        setup/func/SS 0.012949 ns, u_reg_bridge/access_addr[0] to u_reg_file/pred_rdata[126]
        hold/func/FF  0.010684 ns; hold/func/SS 0.030004 ns
   PASS  electrical   19 of 19 items passed   (worst slew place27578/A 0.3195 ns, at most 0.32)
   PASS  clocks       24 of 24 items passed   (port skew 46.5 ps at SS, clock slew 59.1 ps at TT)
   PASS  ir           2 of 2 items passed     (VDD 0.933%, VSS 0.98%)
   PASS  power        4 of 4 items passed     (396.5 mW)
   PASS  lvs          7 of 7 items passed
   FAIL  routing      6 of 7 items passed
        fail pending/rules/*: nothing fails under the pending row lvc_top:routing:rules/*: remove the row
   PASS  drc          3 of 3 items passed
        note: the deck ran on 642 of the die's 3210 windows; --seed draws others
   PASS  levels       1 of 1 items passed     (build/signoff/lvc_slice/report.json says PASS)
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL lvc_top (not signed off): 28 passed; failed: routing

Routing's rules item passed with 0 violations: the six markers are gone, and the only
failure is the pending row that no longer has anything under it. The row was removed and the
sign-off run again on the same final.

.. code-block:: text

   signoff run signoff/lvc_top.toml -j 10 --record (second run, 60 minutes)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS lvc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's: setup +12.9 ps, hold +10.7 ps, 396.5 mW, drop 0.98%,
1,746,433 um of wire, 687,895 vias. The extracted parasitics of the two runs differ only in
their date line.

The project's scripts on both sign-off runs
-------------------------------------------

Flat timing (``make flat-timing``, one session at a time, read the first top run's
parasitics, which equal the second's but for their date line) and clock insertion
(``scripts/flat.py insertion``, its own work folder):

.. code-block:: text

   timing_func_SS: setup worst -42.9 ps at g_slice[7].u_slice/g_vector[0].vector_q[4]$_DFF_P_/D, total -401.8 ps, 19 failing endpoints
   timing_func_SS: hold worst 29.8 ps at u_reg_file/g_pred[6].value[15]$_DFF_P_/D
   timing_func_FF: setup worst 209.3 ps; hold worst 4.7 ps at u_report_merge/g_buffer[5].g_slot[3].record[68]$_DFF_P_/D
   timing_bist_SS, timing_bist_FF: as func
   timing_shift_SS: setup worst 161.2 ps, hold worst 29.8 ps
   FAIL 238 boundary paths over the top's 610 ps, worst 766.1 ps from g_slice[7].u_slice/u_regs/cfg_rdata[17]
   FAIL 2031 boundary paths over the slice's 200 ps, worst 249.4 ps through g_slice[2].u_slice/rpt_record[40]
   bist_FF, cfg_ pins: hold slack at least -19.4 ps (g_slice[3].u_slice/cfg_rdata[0], without pessimism removal)
   timing_shift_FF: setup worst 466.5 ps, hold worst 4.7 ps
   flat_timing: FAIL (8 findings)

   clock_insertion: top   flop    6496 sinks, late arrival  487.8 to  726.3 ps, mean  588.1 ps
   clock_insertion: slice flop   89152 sinks, late arrival  526.6 to  609.4 ps, mean  574.6 ps
   clock_insertion: slice macro    128 sinks, late arrival  517.5 to  569.4 ps, mean  551.5 ps
   clock_insertion: insertion delay 726.3 ps (at most 595), skew 238.5 ps (at most 100) over 95776 sinks

   targets_report: FAIL slice utilization 56.3% (15035 of 26706 um2; target 54 +/- 2)
   targets_report: ok   slice static drop 0.79% (its share 0.8%); top 0.98% (1.2%); both 1.77% (2.0%)
   targets_report: FAIL (1 targets missed, 0 not judged)

The flat setup miss inside slice 7 and the boundary budgets are those of the earlier finals
(within 0.2 ps); neither the narrowed piece nor the six nets routed again touch them. The
slice's drop is no longer a miss.

Layout
------

.. image:: images/lvc_top_fix2_final.png

The top's final (``5_13_fix``); the stripped nets and the narrowed piece are too small to
show at this scale.
