Four-state reset check
======================

``make sim-xcheck`` (``scripts/sim/xcheck.py``) simulates the RTL of ``lvc_top`` in Icarus
Verilog with the memory model from ``views/`` and the project's clock gate model. Every flop and
every memory word starts unknown. Both resets are held low from time 0 for exactly their
minimum lengths (``rst_n`` 32 cycles of ``clk``, ``reg_rst_n`` 8 cycles of ``reg_clk``), with
every other input at a known value. From the end of the resets the bench samples the control
outputs at every falling edge of ``clk`` while it accesses the registers from the first
``reg_clk`` cycle on, sends 64 beats with every unit disabled, and idles.

Control outputs
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signals
     - Why they count
   * - ``viol_valid``, ``stop_req``, ``reg_ack``
     - the top's valid, request and handshake outputs
   * - ``slice_rst_n``, ``bcast_valid``, ``cfg_valid``, ``rpt_ready``, ``ctl_drain``,
       ``ctl_clear``, ``bist_select``, ``bist_write``, ``bist_read``, ``bist_clear``,
       ``bist_finish``
     - control from the top into the eight slices
   * - ``rpt_valid``, ``ctl_done``, ``cfg_rvalid``, ``evt_trigger``, ``evt_discharge``,
       ``evt_violation``, ``evt_overdue``
     - control from each slice into the top
   * - ``viol_record``, ``reg_rdata``
     - data, judged only while ``viol_valid`` or ``reg_ack`` is high

``scan_out`` is tied low in the RTL and is left to the scan shift simulation.

Result
------

.. code-block:: text

   xcheck: rst_n held for 32 clk cycles, reg_rst_n for 8 reg_clk cycles; checking control outputs from cycle 33
   xcheck: RSTAT 00000001
   xcheck: ID 4c564301
   xcheck: STATUS 00000000
   xcheck: BEATS_LO 00000040 after 64 beats
   xcheck: 445 cycles checked, 0 unknown samples
   sim-xcheck: PASS (445 clk cycles after reset, no unknown control output, 6 s)

The compile takes about 12 s and the simulation 6 s.

Bad input
---------

``tests/cases/sim_xcheck_bad_test.sh`` applies ``tests/cases/sim_xcheck_stop_reset.sed`` to a
copy of ``rtl/lvc_stop_logic.sv``, which takes ``stop_req`` out of the reset, and runs the check
on it. The check fails as it should:

.. code-block:: text

   xcheck: STATUS 0000000X
   xcheck: 445 cycles checked, 448 unknown samples
   FAIL cycle 34: stop_req is x
   sim-xcheck: FAIL (448 unknown samples, see build/sims/xcheck_bad/xcheck.log)
   sim_xcheck_bad_test: PASS (the check failed on stop_req as expected)

Not checked
-----------

The check runs on the RTL only, as the statement of work asks. A reset of one domain alone and
a reset in mid-traffic are covered by the two-state bench run ``test=resets``, not by this
check. The netlists start from random values in the BIST simulation instead.
