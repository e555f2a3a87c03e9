Slice, clock tree to GDS
========================

``make slice-cts slice-grt slice-route slice-eco slice-final slice-views`` took the placed slice
through the clock tree, global and detailed routing, a routed ECO, the final report, the GDS and
the hand-off views, on five threads. Each target starts from the database that the stage before
it saved. The run record "Slice, placement to detailed routing" gives the placement and the
routed figures before the ECO. This one gives what decided the clock tree, the port hold budget
and the ECO.

.. image:: images/lvc_slice_route.png
   :width: 600

.. code-block:: text

   lvc_slice at 6_final, wires from extracted
   cells 76017, 10387.7 um2; macros and taps 4692.7 um2; utilization 56.5%
   threshold voltage L   17901 cells  23.5%
   threshold voltage R   42729 cells  56.2%
   threshold voltage SL  15387 cells  20.2%
   setup WNS 3.2 ps, TNS 0.0 ps (SS)
   hold WNS -4.1 ps, TNS -4.3 ps, 2 register endpoints below zero (FF)
   insertion 277.8 ps late at SS, at u_regs/unit_bound[64]$_SDFFE_PP1P_/CLK
   register clock arrivals: slow 215.3 to 256.5 ps, mean 238.5 ps; fast 156.3 to 190.8 ps, mean 172.5 ps

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built and each macro then
gets a buffer of its own beside its pins, driven one level above the nearest register leaf. The
two 25 fF pins make that buffer slow: hung at the leaf level, the macros were clocked 22 ps after
the registers in the first trial. Clock wires are estimated on M5. Trials of the tree alone on the placed database, without repair, gave these
latencies at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Finding
   * - BUFx12f and BUFx16f LVT, stock clusters
     - 267 to 350
     - seven buffer levels, 60 ps from the port's driver into 25 fF of wire
   * - SLVT, clusters of 40 in 30 um
     - 237 to 311
     - each level 20% faster
   * - as above, buffer at the port
     - 219 to 296
     - the port sees one buffer input, but a 41 ps delay buffer now sits on the register root
   * - ICGx4 SLVT for the clock gates
     - 220 to 260
     - the delay buffer is gone: ICGx1 had made every gated branch 40 ps late
   * - clusters of 30 in 20 um
     - 227 to 259
     - clusters of 80 had left the west-edge port registers 46 ps after the mean at FF

The last row is the flow's setting. Insertion stays about 60 ps over the plan's 220 ps: the tree
has a buffer at the port, a root, four H-tree levels and a leaf, and TritonCTS splits no level
wider on a die of 233 x 114 um.

Port hold
---------

The first clock tree run could not repair hold at the ports:

.. code-block:: text

   [INFO RSZ-0046] Found 4030 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   -75.00   81.59 v input external delay          (bist_addr[0], FF)
   -125.98         slack (VIOLATED)

The constraints gave each input a -min of -75 ps and each output -110 ps, which put the whole
skew between the levels into the slice's hold. A hold delay of d ps at FF costs about 2.3d at SS,
and the slice has 200 ps of setup budget, so the buffers that hold needs break setup. With
-25 ps the run inserted 3,945 hold buffers and still left 541 endpoints 20 ps short. The
constraints now hold slice data only past the slice's own mean clock arrival (input and output
-min 0), and the top, which has 610 ps, covers the skew between the levels. That run inserted
2,619 hold buffers and met hold after the tree.

Routing and ECO
---------------

Global routing had no overflow (M2 50%, M3 49%, M4 34%, M5 14%). Detailed routing took 101
minutes and seven passes (33,257, 6,054, 4,939, 204, 9, 9, 0 violations). The routed ECO took
five tries:

- New cells and rerouting of their nets. The ECO's own extraction dropped the router's patches,
  which left the router 1.2 million markers. With the extraction read from the stage report
  instead, the router stopped twice on a pin of an untouched net after 44 minutes (DRT-1231,
  ``g_lane[2].u_beat_queue/g_entry[0].stored[33]/SI``), also with every net within 2 um of a
  changed cell stripped.
- Threshold voltages only, which keep every footprint and wire. The resizer's own swap crashed
  in the global router's callback (addDirtyNet) without a routing grid, and in incremental mode
  the callback stripped the wires of 282 nets, which the sign-off run then found without
  parasitics. The ECO now builds the grid with one global route, swaps masters itself, and
  fails if any net lost its wires: 9 slew drivers faster, 299 gates on setup paths faster and 7
  on hold paths slower, in six minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps), endpoints
     - Insertion (ps)
     - Time
   * - clock tree (placement wires)
     - -6.6 / -19.0
     - +4.2
     - 279.6
     - 4.5 min
   * - global route
     - -14.9 / -58.3
     - -5.2, 256
     - 304.6
     - 13 min
   * - detailed route (extracted)
     - -22.3 / -392.9
     - -4.1, 4
     - 277.8
     - 101 min
   * - ECO and final (extracted)
     - +3.2 / 0
     - -4.1, 2
     - 277.8
     - 6 min and 7 min

Open
----

- Hold misses 2 endpoints at FF: the scan input of ``g_vector[7].vector_q[13]`` by 4.1 ps
  (driven straight from the flop before it in the chain) and ``g_vector[5].vector_q[5]`` by
  0.2 ps. Both are ``bcast_vector`` input registers, whose setup and hold windows are a few ps
  apart after the early and late clock derates.
- Insertion is 277.8 ps against the plan's 220 ps; the register arrivals spread over 41 ps at
  SS.
- The views are written from ``6_final``; CI still writes them from ``3_place``.
- The full sign-off run is recorded in the report of the run that made it.
