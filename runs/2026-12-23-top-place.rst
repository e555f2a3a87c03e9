Top, placement
==============

``make top-place`` placed the eight slices (views from the placed slice) in one column with
10 um channels and took the top's own logic through placement.

.. image:: images/lvc_top_place.png
   :width: 200

.. code-block:: text

   lvc_top at 3_place
   core 273.456 x 1056.240 um, 288835.2 um2
   cells 26386, 4003.7 um2; taps 487.7 um2; macros 225815.0 um2
   setup WNS -1117.3 ps, TNS -930204.9 ps

The worst paths run from probe registers in the west strip to the scan outputs on the south
edge, which the chains' last flops drive:

.. code-block:: text

   u_probe_stage/input_data[504]$_DFF_P_/QN   76.6
   scan_out_buffer_140/Y (BUFx8)              193.7
   scan_out[140] (out)                        1787.3   (4.8 pF of wire, 1.6 ns slew)
   slack                                     -1117.3

The constraints give scan ports 30% of the ``clk`` cycle in every mode, so a chain end 500 um
from its port is timed at 1 GHz, and the placement left the wire unbuffered. The layout also
shows the counters and part of the register file placed in a channel between slices, away from
the east and south strips. This run does not meet the trial target (WNS no worse than -50 ps).
Next: end each top chain on a flop beside its port, buffer the long scan and event wires,
fence the strips so that no logic lands in a channel, and judge the event and report paths from
the far slices.
