Scan shift simulation
=====================

``make sim-scan`` (``scripts/sim/scan_shift.py``) shifts a random pattern through every chain
of a level's netlist in Icarus Verilog, with ``scan_en`` high and both clocks at the 100 MHz
shift clock, and holds every other input at 0. The chains come from the chain file that the
flow writes when it stitches them (``build/flow/LEVEL/results/scan_chains.txt``). At the top
each slice chain c of slice s runs from ``scan_in[32s+c]`` to ``scan_out[32s+c]``, so the
slice's chain file gives those 256 chains and the top's own file gives chains 256 to 274.

The bench checks two things:

- ``scan_out`` of every chain after each shift edge, once the chain has filled. ASAP7's SDFH
  flops have only QN, so each stage inverts, and a chain of odd length returns the complement
  of its input.
- the QN pin of every flop after the last shift edge, against the chain file's order and its
  column of inverted flops. This holds the chain file to the netlist, not only the chain
  lengths.

The netlist of each stage is written from its database with OpenROAD's ``write_verilog`` into
``build/sims/LEVEL/`` where the flow has not written one. After the clock tree all 41 clock gates of the
routed slice are ``ICGx4_ASAP7_75t_SL``, which share the model of ``ICGx1_ASAP7_75t_R``.

Cells are Liberty-derived models of the TT corner (``scripts/sim/cell_models.py``), the clock
gate has its own model (``scripts/sim/asap7_clock_gate.v``) and the memories use the model from
``views/``. Each flop model clocks through a buffer of its own, because Icarus needs time
quadratic in the fanout to compile one net that clocks many processes. Before the clock tree
one ``clk`` net reaches all 95,738 flops of the placed top and its slices in the simulation, and
that compile was stopped after 22 minutes in Icarus' dangling-event pass. With the buffer it compiles in 79 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 14 14 18

   * - Level
     - Netlist
     - Chains
     - Flops
     - Longest chain
     - Result
     - Compile and run
   * - ``lvc_slice``
     - ``3_place``
     - 32
     - 11,144
     - 349
     - pass
     - 17 s, 45 s
   * - ``lvc_slice``
     - ``4_cts``
     - 32
     - 11,144
     - 349
     - pass
     - 59 s in all, 47 s of it simulation
   * - ``lvc_slice``
     - ``5_route``
     - 32
     - 11,144
     - 349
     - pass
     - 9 s, 50 s
   * - ``lvc_top``
     - ``3_place``
     - 275
     - 95,738
     - 361
     - pass
     - 79 s, 434 s
   * - ``lvc_top``
     - ``3_place``, slices ``5_route``
     - 275
     - 95,738
     - 361
     - pass
     - 74 s, 473 s
   * - ``lvc_top``
     - ``4_cts``, slices ``5_route``
     - 275
     - 95,738
     - 361
     - pass
     - 78 s, 476 s

.. code-block:: text

   sim-scan: lvc_top at 3_place
   sim-scan: 275 chains of 90 to 361 flops, 95738 flops in all
   scan: shifting 425 cycles into 275 chains with scan_en high
   scan: 21412 scan_out bits compared, 0 ports failed
   scan: 95738 flops compared
   sim-scan: PASS (lvc_top at 3_place: 275 chains, 95738 flops, longest 361, 434 s of simulation)

Bad input
---------

``tests/cases/sim_scan_bad_test.sh`` runs ``tests/cases/sim_scan_skip_flop.py``, which feeds
flop 100 of slice chain 5 from the net that feeds flop 99, so that flop 99 drops out of the
chain. The check must fail on chain 5 and on no other chain. It does on the placed and on the
routed slice:

.. code-block:: text

   sim_scan_skip_flop: \u_unit2/lookup_low[6]$_DFF_P_ SI from \u_unit2/_00901_  to \u_unit2/_00902_ , leaving out \u_unit2/lookup_low[4]$_DFF_P_
   scan: 2104 scan_out bits compared, 1 ports failed
   FAIL scan_out[5] at cycle 348: 1, expected 0 (chain of 348 flops)
   FAIL chain 5 flop 100: QN is 0, expected 1
   sim_scan_bad_test: PASS (the check failed on chain 5 alone, status 1)

Not run
-------

The routed slice (``5_route``) passes, alone and as the eight slices of the placed top and of
the top after its clock tree (``4_cts``). The top has not been routed, and neither level has a
``6_final`` netlist yet, so ``make sim-scan`` on the final netlists has not run and stays open
in ``signoff/pending``. The shift runs without delays, so it shows the connectivity and order of
the chains, not their hold timing, which static timing covers in the ``shift`` mode.
