Top, placement timing
=====================

``make top-report`` took the top through placement on the new RTL (register reads selected in
two registered stages) and the placed slice views, five threads. The trial target is a setup
WNS no worse than -50 ps after placement at SS, with scan flops, clock gates, 5% derates and
30 ps of uncertainty. The last run reaches +5.1 ps in every mode.

.. image:: images/lvc_top_place_strips.png
   :width: 200

.. code-block:: text

   lvc_top at 3_place
   core 288.576 x 1056.240 um, 304805.5 um2
   cells 31231, 5501.3 um2; taps 521.7 um2; macros 225815.0 um2
   threshold voltage SL   3899 cells  12.5%
   setup WNS 5.1 ps, TNS 0.0 ps

Causes
------

The first run of the day cut the rows in the channels and gave the scan ports no time outside
the top in func. It still missed by 406 ps in the flow's mode and by 340 ps in func:

.. code-block:: text

   scan_en (in)                                     4.7
   place34028/Y (BUFx5) ... place33995/Y (BUFx5)   1267.6   13 buffers in a row
   u_report_merge/.../u_slot_gate/u_cell/SE (ICGx1) 1290.3   slack -406.6 (flow)

   scan_in[252] (in)                                  8.7
   place33280/Y (BUFx6f)                            349.5
   place33279/Y (BUFx6f)                            713.5   364 ps of one wire
   g_slice[7].u_slice/scan_in[28]                   1186.4   slack -339.6 (func)

The paths showed four causes:

- The scan ports were timed at 30% of the 1 ns cycle in every mode, and scan_en at 1 GHz in
  the flow's mode, though no sign-off mode times it and it changes only between shift and
  capture.
- The long wires (scan ports to the slices, the synchronous reset, register writes to the
  event counters) were buffered for slew only, with single wire segments of up to 400 um.
- The scan port pairs of slice 7, whose scan pins are furthest north, stood furthest east on
  the south edge, so their wires ran both the height and the width of the die.
- Logic was placed in the channels between slices (seen in the run of 2026-12-23).

Fixes
-----

- Scan port budgets: 30% of the 10 ns cycle in shift, as before. In func and bist the ports
  carry no data (scan_en is low, so no flop takes scan_in, and scan_out is sampled only by the
  next shift), so they keep their setup and hold checks with 5% of the cycle outside, the
  clock to output of a register at the pin. signoff's ``sdc`` check refuses a budget of zero.
  In the flow's mode scan_en is bounded by ``set_max_delay 5000`` (half a shift cycle), with
  its reason in the constraints. The entries in ``signoff/lvc_top.toml`` follow.
- Channels: a vertical row halo of 5.4 um, half the 10.8 um channel, cuts every row there. The
  slices' grid halo stays at 1.08 um. ``scripts/check_floorplan.py`` now fails a channel that
  holds a row or a cell (``tests/cases/floorplan_bad_top_test.sh``).
- Long wires: after repair_design, ``post_resize.tcl`` buffers every wire over 150 um,
  legalizes with a reach of 130 um, removes the new buffers that legalization moved more than
  20 um (they stood over a slice), and repairs setup.
- Scan pins: slice 7's pairs come first from the west corner, slice 0's last, then the top's
  own chains.

A run with these fixes failed in detailed placement (DPL-0036 on three buffers 24 um inside
slice 1): buffers on wires across a slice land up to 120 um from a row, beyond the placer's
reach of 27 um. That led to the 130 um reach. The next run met the target on the planned
25 um west strip (+5.3 ps in func, bist and the flow's mode, +333.7 ps in shift), but a trial
global route of it overflowed by 324,511 (M3 157,875, M5 84,582, M7 60,500): about 1,450
wires cross each cut of the west strip south of the probe pins (the 545-bit spine, 384 scan
wires, the configuration bus, the predicate registers), against about 1,000 tracks.

The west strip is therefore 40.176 um, 15 um wider than planned, and M4 to M7 are derated by
0.3 instead of 0.5 for global routing (M2 and M3, the pin layers, stay at 0.5). With the wider
strip the routability mode of global placement could not reach its target and returned an
early, loose placement, in which register writes zigzagged over 400 um (-1,391 ps before
repair). Global placement now runs for timing alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's mode
     - func
     - bist
     - shift
     - Trial global route
   * - 2026-12-23, 30% scan budgets
     - -1,117.3
     - --
     - --
     - --
     - --
   * - channels cut, no scan time outside
     - -406.6
     - -339.6
     - --
     - --
     - --
   * - long wires buffered, 25 um strip
     - +5.3
     - +5.3
     - +5.3
     - +333.7
     - overflow 324,511
   * - 40 um strip, placed for timing alone
     - +5.1
     - +5.1
     - +5.1
     - +417.8
     - overflow 53, WNS -242.4

Slack is in ps, setup at SS with placement wires and ideal clocks. The trial global route ran
ten congestion iterations only, so its 53 overflows are not final. Its worst paths are the event
flags of slice 6 into the counters (-242 ps), slice 7's scan inputs (-236 ps) and stop_req
(-222 ps), which the flow's repair at global route has to take. ``signoff run --early`` on the
placed database passes every check it runs (lock, placement, constrained, exceptions, sdc), and
``make top-check`` passes: 19 chains, longest 361 flops, channels empty.

The event counters' 48-bit statistic counters sit in the west strip beside the register file,
not in the east strip of the plan: their sums cross a slice from the adder trees. The register
port sits at the west end of the south strip. Neither misses timing here.

Not run: clock tree, routing, hold, DRC. The flow took about 11 minutes from synthesis to the
placed reports on five threads, 9 of them from global placement on.
