Top, clock tree and global routing
==================================

``make top-cts top-grt`` took the top from its placement of 06:39 (routed slice views,
placement WNS -66.2 ps) through the clock tree and a global route, on four threads.

Clock tree
----------

The tree of 07:06 reached 642.9 ps late at SS, because ``post_cts.tcl`` delayed every tap to
the latest one, the east strip's gated registers at 610.6 ps. Those gates hung on the east
half node at y = 805 um, 250 um north of the report merge's gates, behind the unbuffered
crossing of the channel. The bridge's two synchronizers were split between the south strip
and the west strip, so the synchronized request ran back and forth before it enabled the
capture registers (-117 ps, 105 ps of it clock skew).

.. code-block:: text

   post_cts: before delays clock_tap_east_805_gates     610.6 ps   (07:06)
   post_cts: before delays clock_tap_east_545_gates     451.4 ps   (10:09)
   post_cts: clone_1_clock_tap_east_545_gates 521.1 ps

The changes:

- Each clock gate takes the nearer of its half node and its side's root, and the trunk's
  leaves hang on their nodes' nets without a repeater of their own.
- Every tap is delayed to the latest slice, not the latest tap.
- The tree builder clones a tap that drives clock gates. The clone's 240 snapshot registers
  had been left 160 ps early (hold -140 ps at the counters' scan inputs); a clone is now a
  branch of its own.
- Hold repair may use up to 40% of the cells as buffers. It inserted 11,132, mostly on scan
  paths between the strips, where the trunk's wires and the tap delay cells scale apart at FF.
- ``bridge_place.tcl`` moves both stages of the bridge's synchronizers beside its state
  machine. A first attempt that also gathered the 49 capture registers and rebuffered their
  nets left the register file's read paths at -620 ps and was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ps)
     - Hold (FF)
     - Insertion, late SS (ps)
     - Spread, both levels (ps)
     - Cells
   * - 07:06
     - -117.0 / -9,381
     - -9.0, 422 endpoints
     - 642.9
     - 123 (top alone)
     - 40,019
   * - 10:09
     - -91.7 / -5,319
     - +4.9, none
     - 556.5
     - 48.4
     - 44,000

The spread counts the top's registers on ``clk`` (518.1 to 555.8 ps) and each slice's clock pin
(293.1 to 299.5 ps) plus 215 to 257 ps inside the slice. The worst setup paths are register
file reads from ``u_reg_bridge/access_addr[3]``, which still stands in the south strip, through
the register file to ``u_reg_file/clear_stop`` (-91.7 ps). The bridge's request path meets.

Global routing
--------------

The route after the tree ran its 30 congestion iterations in 61 minutes and stopped:

.. code-block:: text

   M5             1887247        786626           41.68%             0 /  1 /  2
   M6             2876328        225451            7.84%             1 /  0 /  9
   M7             5604284        543829            9.70%             0 /  1 /  3
   Total         15904484       3505373           22.04%             1 /  2 / 14
   [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 25%
   [ERROR GRT-0116] Global routing finished with congestion.

The 14 overflows lie at the report pins on the east edge of slice 4 (x 275 to 287 um, y 562
to 594 um), on ``rpt_record`` and the discharge adder's nets. GRT-0229, which stopped an
earlier placement, did not come back. M4 to M7 are now derated by 0.25; that route was started
and is not recorded here.

Not run: detailed routing, fill, GDS, the routed ECO and the sign-off run. The slices were
rebuilt meanwhile, and their new LEF moves the M1 to M5 blockage 72 nm south;
``slice_abstract.tcl`` swaps the slices to the current abstract before detailed routing.
