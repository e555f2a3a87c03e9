Slice, placement to detailed routing
====================================

``make slice-report slice-views slice-check FLOW_THREADS=6`` took the slice from a clean build
through placement in 12.6 minutes, on the RTL with two-stage register reads at the top (the
slice's RTL is unchanged) and with scan chains laid as strips along the west edge, each ending
beside its own ports. ``make slice-cts``, ``slice-grt`` and ``slice-route`` then took the
placed database through the clock tree, global routing and detailed routing, five threads each.

.. image:: images/lvc_slice_place_strips.png
   :width: 300

Placement
---------

.. code-block:: text

   lvc_slice at 3_place
   core 233.280 x 114.480 um, 26705.9 um2
   cells 69545, 9719.9 um2; taps 94.3 um2; macros 4598.4 um2
   utilization 54.0%
   threshold voltage SL  14367 cells  20.7%
   setup WNS 4.2 ps, TNS 0.0 ps

The run of 2026-12-23 had missed by 33.4 ps, on a chain's long return wire to its scan output
and on ``evt_discharge[1]``. Both are gone with the chains laid along the port edge.

Clock tree and routing
----------------------

.. code-block:: text

   lvc_slice at 4_cts, wires from placement
   setup WNS -6.6 ps, TNS -19.0 ps (SS)
   hold WNS 4.2 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 279.6 ps late at SS, at u_unit2/s5_alloc_onehot[95]$_SDFF_PN0_/CLK

   lvc_slice at 5_1_grt, wires from global route
   setup WNS -14.9 ps, TNS -58.3 ps (SS)
   hold WNS -5.2 ps, TNS -500.5 ps, 256 register endpoints below zero (FF)
   M2 50.23%  M3 49.15%  M4 34.40%  M5 13.94%, overflow 0 on every layer

   lvc_slice at 5_route, wires from extracted
   cells 76017, 10387.7 um2; utilization 56.5%
   threshold voltage SL  15288 cells  20.1%
   setup WNS -22.3 ps, TNS -392.9 ps (SS)
   hold WNS -4.1 ps, TNS -4.7 ps, 4 register endpoints below zero (FF)
   insertion 277.8 ps late at SS, at u_regs/unit_bound[64]$_SDFFE_PP1P_/CLK

Detailed routing took 99 minutes and 26 GB, from 33,257 faults after the first pass to none;
the DRC report of ``5_route`` is empty. The clock tree took 3.4 minutes and global routing 1.6.

.. code-block:: text

   Startpoint: bcast_vector[107] (input port clocked by clk)
   Endpoint: g_vector[1].vector_q[43]$_DFF_P_
                        256.61  256.61   clock network delay (propagated)
                        770.00 1026.61 ^ input external delay
     1    8.64   72.52   53.15 1084.66 ^ hold14205/Y (BUFx2_ASAP7_75t_R)
   g_vector[1].vector_q[43]$_DFF_P_/D   1162.10 1184.38  -22.28 (VIOLATED)

The worst setup paths after routing are broadcast inputs whose input register stands away from
the west edge, behind a hold buffer, and the watchdog's live bits of units 1 and 2. The remaining
hold misses are four endpoints at FF. Both are the routed ECO's work (``make slice-eco``), which
was running at the end of this record and is not judged here.

Not met or not run
------------------

- Insertion delay inside the slice is 277.8 ps at SS with late derates, against the plan's
  split of 220 ps; the top must then reach the slices' clock pins within 317 ps.
- The routed ECO, fill, GDS, the views from the routed slice and ``signoff run
  signoff/lvc_slice.toml`` in full were not finished in this run.
- The slice holds 76,017 cells after routing, against the plan's 26,000 (the specification,
  section Sizes, gives the reasons).
