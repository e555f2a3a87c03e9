Slice, placement
================

``make slice-report`` took the slice through global placement and detailed placement with scan
flops swapped in before placement and chains stitched by location after global placement.

.. image:: images/lvc_slice_place.png
   :width: 600

The four property columns run west to east after the input band. Each pair of units shares a
column pair of macros, tag memories flush with the north edge and age queues flush with the
south edge, R0 on one side and MY on the other, so that both pin edges face the logic between
them.

.. code-block:: text

   lvc_slice at 3_place
   core 233.280 x 114.480 um, 26705.9 um2
   cells 68533, 9680.1 um2; taps 94.3 um2; macros 4598.4 um2
   utilization 53.8%
   threshold voltage SL  14737 cells  21.5%
   setup WNS -33.4 ps, TNS -33.4 ps

The only failing endpoint is the output port ``evt_discharge[1]``: its flop drives 18 fF to the
east edge with a 233 ps slew (145.7 ps clock to output) against the 200 ps the slice keeps for
an output. The next endpoints are the watchdog's live bits and the one-hot tags of unit 3 with
19 to 30 ps of slack. The target for the trial netlist is a WNS no worse than -50 ps, which this
run meets. Next: size or duplicate the east-edge output flops, and carry the slice through the
clock tree and routing.

Not run: clock tree, routing, hold, congestion, DRC.
