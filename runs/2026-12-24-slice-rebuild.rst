Slice rebuilt from synthesis, to GDS and sign-off
=================================================

The first full sign-off run of the routed slice failed its ``rtl`` check: 562 of 11,168
registers differed from the RTL, all in the four watchdogs. Synthesis had merged the read ports
of each watchdog's entry arrays by address and widened the arrays, so the eight 33-bit beat
words became two words of 132 bits. The netlist's ``entry_beat[1][0]`` then held bit 33 of
entry 0, while the RTL's held bit 0 of entry 1, and the names paired the wrong flops. The slice
configuration now maps every register array to flops right after the sources are read
(``flow/scripts/synth_memories.tcl``, as ``SYNTH_CANONICALIZE_TCL``), so each flop keeps the
RTL's entry and bit. The same run also found the bench looking for the slice at the wrong
instance and 64 unread vector bits, bit 7 of each byte, which no tag reads; the design file
and an ``[[allow]]`` entry with its reason fix those.

``make slice-synth slice-report slice-cts slice-grt slice-route slice-eco slice-final
slice-views`` rebuilt the slice on six threads, then ``signoff run signoff/lvc_slice.toml
--out build/signoff/lvc_slice -j 6 --record`` ran every check. The flow's constraints also
repair the scan chain heads 15 ps past zero now, because the previous layout missed hold by
3.1 ps from ``scan_in[30]`` into a chain head, a path with no gate to slow.

.. image:: images/lvc_slice_rebuild.png
   :width: 600

.. code-block:: text

   lvc_slice at 6_final, wires from extracted
   cells 75123, 10322.4 um2; macros and taps 4692.7 um2; utilization 56.2%
   threshold voltage L   17957 cells  23.9%
   threshold voltage R   41064 cells  54.7%
   threshold voltage SL  16102 cells  21.4%
   setup WNS 1.4 ps, TNS 0.0 ps (SS)
   hold WNS 2.8 ps, TNS 0.0 ps, 0 register endpoints below zero (FF)
   insertion 271.5 ps late at SS, at u_unit2/queued[89]$_DFF_P_/CLK
   register clock arrivals: slow 213.4 to 250.9 ps, mean 231.1 ps; fast 155.0 to 187.5 ps, mean 166.3 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Insertion (ps)
     - Time
   * - placement (ideal clocks)
     - +20.4 / 0
     - --
     - --
     - 8 min with synthesis
   * - clock tree (3,047 hold buffers)
     - -11.6 / -108.8
     - +6.0
     - 277.8
     - 2 min
   * - global route, no overflow (M2 49%, M3 47%)
     - -11.5 / -32.5
     - +2.6
     - 299.0
     - 8 min
   * - detailed route, 0 violations after 8 passes
     - -33.8 / -2,325
     - +2.2
     - 271.5
     - 83 min, 26 GB
   * - threshold-voltage ECO and final
     - +1.4 / 0
     - +2.8
     - 271.5
     - 4 min and 4 min

Detailed routing went 33,659, 6,441, 5,287, 241, 9, 2, 2 and 0 violations. Its worst path
ran from the configuration register ``u_regs/unit_alloc_offset[19]`` through the tag select of
unit 3 into ``s5_alloc_onehot``, launched 42 ps later than it was captured. The ECO sped 935
gates on setup paths and slowed 2 on hold paths, and changed no wire.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.000307 ns (at least 0), bcast_vector[137] to g_vector[2].vector_q[9]$_DFF_P_/D
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VSS: 0.86071 % (at most 0.8), 6.03 mV at clkbuf_3_4_0_clk_regs (151.146, 33.48)
           fail drop/VDD: 0.99743 % (at most 0.8), 6.98 mV at macro_clock_buffer_2 (95.31, 16.47)
   SIGNOFF FAIL lvc_slice (not signed off): 24 passed; failed: ir, slack, electrical

Setup slack is +5.6 ps at SS and the workload gives 46.5 mW. The three misses are listed in
``signoff/pending``, which makes a second run of the same layout OPEN:

- Slew exceeds the Liberty's 320 ps at 20 to 48 pins on three nets (worst 348 ps at FF on a
  net inside ``g_lane[3].u_violation_queue``, 326 ps on a 116-pin net of the unit 3 watchdog
  driven by an SLVT BUFx10, 336 ps at SS on a ``scan_en`` branch). The drivers are already
  SLVT, so only buffering before routing can fix them.
- Hold misses by 0.3 ps at two broadcast input registers at FF. The flow saw +2.8 ps there,
  counted from its own mean clock arrival, so the ECO had nothing to slow.
- The static drop is 1.00% on VDD and 0.86% on VSS with the 270 feeds a rail where the top's
  M8 straps land. The worst cells sit below the lowest feed row, and the slice's own M5 straps
  carry their current alone.

Not rerun here: the slice's clock insertion remains 271.5 ps against the plan's 220 ps, for the
reasons given in the run record "Slice, clock tree to GDS".
