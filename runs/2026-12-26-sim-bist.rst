Memory BIST on the netlist
==========================

Written by ``scripts/sim/bist.py``. The bench ``scripts/sim/bist_tb.sv`` resets
``lvc_top``, writes ``COMMAND.bist_start``, polls ``STATUS`` until ``bist_done`` and reads
``BIST_RESULT`` of every macro over the register port. It passes when ``bist_pass`` is
set, every macro reads done without fail, and no record or stop request is made.

Design: ``lvc_top`` at ``6_final`` (build/flow/lvc_top/results/6_final.v) with eight ``lvc_slice`` at ``6_final`` (build/flow/lvc_slice/results/6_final.v).

Cells are Liberty-derived models of the TT corner without delay, the clock gate has
its own model, and the memories use the behavioural model from ``views/``, so the
result shows the controller, the collars and their wiring, not the memory arrays.
Verilator starts every flop and memory word of a netlist at random values (seed 1).

.. code-block:: text

   bist: 64 memory models, resets released at cycle 41
   bist: ID 4c564301
   bist: bist_start acknowledged at cycle 101
   bist: STATUS 00000030 at cycle 2761, 2660 cycles after bist_start
   bist: bist_pass 1, 0 of 64 memories fail
   BIST PASS

Verilator build 616 s, simulation 2 s.

The March run took 2660 cycles of ``clk`` from the acknowledge
of ``bist_start`` to the ``STATUS`` read that showed ``bist_done``, which
includes the controller's reads of the results and the polling interval.

The run was repeated with the stuck-at fault of
``tests/cases/sim_bist_fault.txt`` (memory model 37, address 85, bit 12, stuck at 1). Exactly one macro must
then report a fail at that address, and it did.

.. code-block:: text

   bist: STATUS 00000010 at cycle 2761, 2660 cycles after bist_start
   bist: result slice 4 memory 4 value 00005503 done 1 fail 1 address 85
   bist: bist_pass 0, 1 of 64 memories fail
   BIST FAIL

Verdict: **PASS**.

Results by macro (memory 2u is unit u's tag memory, 2u + 1 its age queue):

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 12 20

   * - Slice
     - Memory
     - BIST_RESULT
     - Pass
     - First failing address
   * - 0
     - 0
     - ``00000001``
     - yes
     - --
   * - 0
     - 1
     - ``00000001``
     - yes
     - --
   * - 0
     - 2
     - ``00000001``
     - yes
     - --
   * - 0
     - 3
     - ``00000001``
     - yes
     - --
   * - 0
     - 4
     - ``00000001``
     - yes
     - --
   * - 0
     - 5
     - ``00000001``
     - yes
     - --
   * - 0
     - 6
     - ``00000001``
     - yes
     - --
   * - 0
     - 7
     - ``00000001``
     - yes
     - --
   * - 1
     - 0
     - ``00000001``
     - yes
     - --
   * - 1
     - 1
     - ``00000001``
     - yes
     - --
   * - 1
     - 2
     - ``00000001``
     - yes
     - --
   * - 1
     - 3
     - ``00000001``
     - yes
     - --
   * - 1
     - 4
     - ``00000001``
     - yes
     - --
   * - 1
     - 5
     - ``00000001``
     - yes
     - --
   * - 1
     - 6
     - ``00000001``
     - yes
     - --
   * - 1
     - 7
     - ``00000001``
     - yes
     - --
   * - 2
     - 0
     - ``00000001``
     - yes
     - --
   * - 2
     - 1
     - ``00000001``
     - yes
     - --
   * - 2
     - 2
     - ``00000001``
     - yes
     - --
   * - 2
     - 3
     - ``00000001``
     - yes
     - --
   * - 2
     - 4
     - ``00000001``
     - yes
     - --
   * - 2
     - 5
     - ``00000001``
     - yes
     - --
   * - 2
     - 6
     - ``00000001``
     - yes
     - --
   * - 2
     - 7
     - ``00000001``
     - yes
     - --
   * - 3
     - 0
     - ``00000001``
     - yes
     - --
   * - 3
     - 1
     - ``00000001``
     - yes
     - --
   * - 3
     - 2
     - ``00000001``
     - yes
     - --
   * - 3
     - 3
     - ``00000001``
     - yes
     - --
   * - 3
     - 4
     - ``00000001``
     - yes
     - --
   * - 3
     - 5
     - ``00000001``
     - yes
     - --
   * - 3
     - 6
     - ``00000001``
     - yes
     - --
   * - 3
     - 7
     - ``00000001``
     - yes
     - --
   * - 4
     - 0
     - ``00000001``
     - yes
     - --
   * - 4
     - 1
     - ``00000001``
     - yes
     - --
   * - 4
     - 2
     - ``00000001``
     - yes
     - --
   * - 4
     - 3
     - ``00000001``
     - yes
     - --
   * - 4
     - 4
     - ``00000001``
     - yes
     - --
   * - 4
     - 5
     - ``00000001``
     - yes
     - --
   * - 4
     - 6
     - ``00000001``
     - yes
     - --
   * - 4
     - 7
     - ``00000001``
     - yes
     - --
   * - 5
     - 0
     - ``00000001``
     - yes
     - --
   * - 5
     - 1
     - ``00000001``
     - yes
     - --
   * - 5
     - 2
     - ``00000001``
     - yes
     - --
   * - 5
     - 3
     - ``00000001``
     - yes
     - --
   * - 5
     - 4
     - ``00000001``
     - yes
     - --
   * - 5
     - 5
     - ``00000001``
     - yes
     - --
   * - 5
     - 6
     - ``00000001``
     - yes
     - --
   * - 5
     - 7
     - ``00000001``
     - yes
     - --
   * - 6
     - 0
     - ``00000001``
     - yes
     - --
   * - 6
     - 1
     - ``00000001``
     - yes
     - --
   * - 6
     - 2
     - ``00000001``
     - yes
     - --
   * - 6
     - 3
     - ``00000001``
     - yes
     - --
   * - 6
     - 4
     - ``00000001``
     - yes
     - --
   * - 6
     - 5
     - ``00000001``
     - yes
     - --
   * - 6
     - 6
     - ``00000001``
     - yes
     - --
   * - 6
     - 7
     - ``00000001``
     - yes
     - --
   * - 7
     - 0
     - ``00000001``
     - yes
     - --
   * - 7
     - 1
     - ``00000001``
     - yes
     - --
   * - 7
     - 2
     - ``00000001``
     - yes
     - --
   * - 7
     - 3
     - ``00000001``
     - yes
     - --
   * - 7
     - 4
     - ``00000001``
     - yes
     - --
   * - 7
     - 5
     - ``00000001``
     - yes
     - --
   * - 7
     - 6
     - ``00000001``
     - yes
     - --
   * - 7
     - 7
     - ``00000001``
     - yes
     - --

The top's ``6_final`` in this run is the final of the fourth timing ECO and its notch fill
(``5_12_notch``, record "Top: fourth timing ECO on the sign-off markers, and a notch
fill"); the slice's is the fifth route's.
