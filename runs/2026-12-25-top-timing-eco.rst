Top timing ECO on the fifth route, and the scan ports outside shift
===================================================================

Built in ``/var/cache`` from the fifth route's ``5_4_eco`` database (record
``2026-12-25-top-fifth-route``), with the committed flow at this record's commit. The slice
is the fifth route's, unchanged.

Scan ports outside shift
------------------------

The fifth route's sign-off failed setup at SS in func and bist on 66 endpoints. 42 of them
were ``scan_in`` ports into a slice's ``scan_in`` pins, and the 37 output misses were slice
``scan_out`` pins to ``scan_out`` ports, both with 5% of the 1 ns cycle outside the top. The
worst, ``scan_in[234]`` to ``g_slice[7].u_slice/scan_in[10]``, crossed the die from the south
edge through nine buffers in 819 ps (slack -175.2 ps). The statement of work runs scan shift
at 100 MHz, and the architecture's port table gives the scan ports to shift alone.

``constraints/lvc_top.sdc`` now makes setup false from ``scan_in*`` and to ``scan_out*`` in
func, bist and the flow's own mode. The ports keep their delays there and their hold checks;
shift times them at 10 ns with 30% outside. ``scripts/scan_ports.py`` proves the structure
the exception rests on, on the final netlists of both levels:

.. code-block:: text

   scan-ports: lvc_slice: 32 scan_in bits reach 32 scan data inputs on 32 flops and slices
   whose enable is scan_en, 32 scan_out bits each driven by one chain end, 0 findings
   scan-ports: lvc_top: 275 scan_in bits reach 275 scan data inputs on 27 flops and slices
   whose enable is scan_en, 275 scan_out bits each driven by one chain end, 0 findings
   scan-ports: PASS (0 findings)

Its bad-input test (``tests/cases/scan_ports_bad_test.sh``, in CI on the placed slice) swaps
SI and D on the flop behind ``scan_in[5]`` and feeds the SE of the flop behind ``scan_in[9]``
from its own D net; the proof fails on both and on nothing else. The claim for ``scan_out``
rests on the test protocol too: the tester strobes it only in shift cycles. The proof shows
that nothing but a chain's last flop drives it.

With the exception the flow saw setup -47.5 ps at 24 endpoints on ``5_4_eco`` (-204.9 ps
before), all on register-file and bridge reads.

The timing ECO (``make top-timing``)
------------------------------------

``flow/scripts/timing_eco.tcl`` replaces the delay-cell-only stage (``make top-hold``, whose
detailed route on the fourth route stopped at DRT-1231). On the routed database it puts a
buffer at each input port that meets logic (``reg_rst_n`` met a synchronizer flop and a
repair buffer), repairs slew and load with the placement stages' 20% margin, repairs setup
(10 passes, no gate cloning), and then places delay cells (HB1, HB2 and HB4) ahead of the
register and slice pins short of hold, while setup keeps 30 ps. Only new and resized cells are
legalized. Every net whose pins changed, every net on a cell that was added, resized or
moved, and the nets of every cell within 1.5 um of such a cell are stripped and routed again,
globally (incremental) and in detail.

The clock gates' wrappers are dont_touch, which stopped the slew repair at their enables
(RSZ-3006 on ``u_reg_file/g_pred[31].u_pred_gate/u_cell/ENA``): the stage lifts the mark for
the repair and sets it again, and puts back any gate that the repair resized (none was).

First run: changed nets without wires, clock nets stripped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   timing_eco: before, setup WNS -47.5 ps at 24 endpoints, hold WNS -49.2 ps at 752 endpoints, 297 slew misses
   timing_eco: buffer at port reg_rst_n, which met 2 pins
   [INFO RSZ-0034] Found 893 slew violations.
   [INFO RSZ-0038] Inserted 518 buffers in 874 nets.
   timing_eco: after the slew repair, setup WNS -47.1 ps at 21 endpoints, hold WNS -49.2 ps at 753 endpoints, 83 slew misses
   timing_eco: after the setup repair, setup WNS 10.1 ps at 0 endpoints, ...
   timing_eco: 1582 cells added or resized, 1017 of them delay cells
   timing_eco: 1582 cells added, resized or moved; 3041 nets changed, 1498 of them stripped
   timing_eco: 28401 nets on cells within 1.5 um of them stripped

Detailed route: 1 h 47 min on 12 threads, peak 37.9 GB; violations 33,623, 1,663, 824, 44,
11, 5, 4, 4, 0. The stage report on its extraction:

.. code-block:: text

   setup WNS -268.8 ps, TNS -16802.5 ps (SS)
   hold WNS -26.3 ps, TNS -2702.9 ps, 224 register endpoints below zero (FF)
   register clock arrivals: slow 460.1 to 694.1 ps, mean 556.9 ps; fast 321.7 to 522.8 ps, mean 407.1 ps

Two causes, both read from the paths:

- The session timed a net whose pins changed with no wire, since it read only the
  extraction (EST-0027, "no estimated parasitics"). The slew repair then put BUFx2 cells at
  the head of long wires: the worst path, ``u_reg_bridge/state[6]`` to
  ``response_data[26]``, has ``u_reg_bridge/wire46044`` (BUFx2) driving 60.1 fF, and the
  next buffer's delay is 559.4 ps.
- The clock nets beside the new cells were routed again too. The registers' clocks came
  10.5 ps later on average at SS and 10.0 ps at FF than on ``5_4_eco`` (546.4 and 397.1 ps),
  and the worst hold path, ``u_reg_file/g_pred[2].mask[9]`` to ``pred_rdata[6]`` SI, had no
  delay cell and a capture clock 90 ps after its launch at FF.

Second run
~~~~~~~~~~

Changes: the session estimates parasitics from placement under the extraction, so that a
changed net is estimated again from its pins' places; clock nets are kept out of the
neighbours' stripping; the hold margin is 10 ps, not 5. Estimates from the global routes
were tried first, but with them ``insert_buffer`` legalizes each new cell, and the session
crashed there (SIGFPE in ``Opendp::legalCellPos``).

.. code-block:: text

   timing_eco: with the extracted wires, setup WNS -47.5 ps at 24 endpoints, hold WNS -49.2 ps at 752 endpoints, 297 slew misses
   timing_eco: buffer at port reg_rst_n, which met 2 pins
   [INFO RSZ-0034] Found 892 slew violations.
   [INFO RSZ-0038] Inserted 521 buffers in 858 nets.
   timing_eco: after the slew repair, setup WNS -46.4 ps at 23 endpoints, hold WNS -49.2 ps at 782 endpoints, 65 slew misses
   [INFO RSZ-0045] Inserted 4 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 8 instances: 2 up, 0 up match, 0 down, 6 VT
   timing_eco: after the setup repair, setup WNS 10.1 ps at 0 endpoints, hold WNS -49.2 ps at 782 endpoints, 65 slew misses
   timing_eco: round 0 added 1781 delay cells, 1 pins without setup room or driver
   timing_eco: round 1 added 113 delay cells, 1 pins without setup room or driver
   timing_eco: after round 1, setup WNS 10.1 ps at 0 endpoints, hold WNS 5.4 ps at 0 endpoints, 65 slew misses
   timing_eco: 2465 cells added or resized, 1896 of them delay cells
   timing_eco: 2465 cells added, resized or moved; 4746 nets changed, 2324 of them stripped
   timing_eco: 29375 nets on cells within 1.5 um of them stripped

Detailed route: 1 h 55 min on 12 threads, peak 38.7 GB; violations 33,346, 1,978, 1,101,
61, 21, 12, 12, 15, 4, 1, 1, 1, 1, 1, 0. The stage report on its extraction:

.. code-block:: text

   cells 44872, 6937.8 um2; macros and taps 226336.8 um2; utilization 76.5%
   setup WNS -260.0 ps, TNS -36824.6 ps (SS)
   hold WNS -11.1 ps, TNS -435.4 ps, 94 register endpoints below zero (FF)
   insertion 739.2 ps late at SS, at u_reg_bridge/cfg_valid[0]$_SDFF_PP0_/CLK
   register clock arrivals: slow 453.6 to 696.0 ps, mean 549.5 ps; fast 315.6 to 523.7 ps, mean 399.7 ps

Hold came out as the stage meant it to, and the clocks stayed within 3 ps of ``5_4_eco`` on
average. Setup did not. The worst paths now end at ``u_event_counters/high_latch[*]``: from
``u_reg_bridge/access_addr[12]`` through the register file's decode and a chain of buffers,
``u_event_counters/wire46034`` (BUFx16f) drives 54.7 fF and the next buffer's delay is
388.0 ps. The two databases show the cause:

.. code-block:: text

   5_4_eco:    u_event_counters/net45789, 2 pins, x 38.68 to 281.43 um at y 327.1 um
               driven by wire45790 (BUFx16f), load place24519 (BUFx6f)
   5_5_timing: u_event_counters/net45789, 2 pins, x 35.68 to 38.68 um
               driven by wire45790, load wire46034 (BUFx16f, new, 2 um away)
               u_event_counters/net46033, 2 pins, x 36.52 to 281.43 um
               driven by wire46034, load place24519

The slew repair put a buffer beside the driver of a 243 um two-pin net, which mends
nothing, and the new 245 um net was routed again by the incremental global route, on
layers slower than the route it replaced (the path had not been among the 24 that failed).
The placement estimate did not show that, as it does not know the layer. So the slew repair
is the wrong tool on a routed top; a next ECO resizes the drivers of the few slew misses in
place, repairs setup on the paths that fail, and strips no nets beside the new cells but
those whose pins the router cannot reach (DRT-1231), which would also cut the detailed
route from 1 h 55 min.

Decision
--------

``5_5_timing`` is not taken: ``top-final`` stays on ``5_4_eco`` (``TOP_FINAL_SOURCE``), and
the sign-off below is of the fifth route's final database with the constraints of this
record. ``make top-timing`` stays in the flow, out of the default chain.

Sign-off of the fifth route's final top with these constraints
---------------------------------------------------------------

``signoff run signoff/lvc_top.toml -j 10 --record`` on the unchanged ``6_final`` (from
``5_4_eco``; layout picture ``images/lvc_top_fifth_route_final.png``), 50 minutes:

.. code-block:: text

   SIGNOFF FAIL lvc_top (not signed off): 24 passed; failed: crossings, slack, clocks;
   open: electrical, levels

- ``slack``: setup at SS in func and bist -47.5 ps, 24 of 17,562 endpoints
  (``u_reg_bridge/access_addr[0]`` to ``u_reg_file/pred_rdata[114]``), from -175.2 ps at 66;
  TT and FF pass; shift passes. Output setup passes (37 misses before). Hold unchanged:
  -49.2 ps at FF (991 endpoints), -24.6 ps at TT (167), -14.7 ps at SS (6).
- ``clocks``: port skew now passes at every corner: the registers behind the scan inputs
  no longer count as port registers outside shift. The failure is the stale pending row
  only, now removed.
- ``crossings``: with setup false from ``scan_in``, the ports count as asynchronous inputs
  in func and bist, and the 256 of them that enter a slice's black-box ``scan_in`` pin had no
  entry. ``signoff/lvc_top.toml`` lists them with scheme ``other`` in func and bist, on the
  proof above. ``--only crossings`` with the entry passes (8 of 8 items; "listed with a reason, and not
  verified: other/scan_in").
- ``electrical``: unchanged (255 slew misses at SS; ``reg_rst_n`` without a port buffer).
- ``drc`` passes (no judged marker); ``lvs``, ``routing``, ``ir`` (0.98%), ``power``
  (395.3 mW) pass; ``levels`` is open on the slice's IR drop.

Flat timing (``make flat-timing``) on the same databases with these constraints, every
mode at SS and FF (``FAIL (12 findings)``):

.. code-block:: text

   timing_func_SS: setup worst -72.0 ps at g_slice[0].u_slice/g_vector[6].vector_q[3]$_DFF_P_/D, 126 failing endpoints
   timing_func_SS: hold worst 12.8 ps
   timing_func_SS: FAIL 518 boundary paths over the top's 610 ps, worst 795.5 ps through g_slice[7].u_slice/cfg_rvalid
   timing_func_SS: FAIL 2686 boundary paths over the slice's 200 ps, worst 309.1 ps through g_slice[0].u_slice/bcast_vector[387]
   timing_func_FF: setup worst 147.7 ps; hold worst -43.3 ps at u_report_merge/viol_record[69]$_DFF_P_/D, 144 failing endpoints
   timing_bist_SS, timing_bist_FF: the same as func
   timing_shift_SS: setup worst 96.0 ps; hold worst -14.9 ps at u_reg_file/g_pred[28].mask[2]$_DFF_P_/SI, 6 failing endpoints
   timing_shift_FF: setup worst 401.5 ps; hold worst -49.2 ps at u_report_merge/viol_record[31]$_DFF_P_/SI, 770 failing endpoints

On the fourth route it had given setup -524.0 ps at SS and hold -82.2 ps at FF. The setup
miss now lies inside slice 0, behind a broadcast input that the top delivers late (the
boundary figures above), and 2,686 paths take more than the slice's 200 ps inside it.
