Testbench and mutants
=====================

``signoff run signoff/lvc_top.toml --only lock,design,bench,mutants`` on the RTL of this landing.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 164 s
   FAIL  mutants      1 of 2 items passed, 712 s (22 of 30; 25 of 30 with the bench of the next commit)
           fail all: 73.333 % (at least 85), 22 of 30 caught
   figures: bench_alloc_per_cycle=32 bench_retire_per_cycle=32 bench_stop_latency_cycles=8

The workload run reads the counters' snapshot twice within the steady phase and prints 32.00
allocations and 32.00 retirements per beat. The longest beat-to-stop latency over all runs is 8
cycles (limit 10).

Before this landing the bench failed four runs, and the design was fixed at each cause:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Failure
     - Cause and fix
   * - ``test=watchdog``
     - second review case 2: 8 ``OVERDUE`` records of property 16, expected 10
     - The unit issued all ten, but a slice with two report credits and a five-cycle credit
       loop passes two records in five cycles, so its four-record queue dropped two. Slices
       now hold four credits and the top four receive slots per slice.
   * - ``test=cases``
     - ``review_16_coincidence``: one ``OVERDUE`` record and its count missing
     - An until failure in the beat after a retirement flushed the retirement's late overdue
       decision. The decision now survives the flush.
   * - ``test=registers``
     - counters read 0 after a preset
     - The preset was not built; a ``_HI`` write now stores bits 47:32 and the ``_LO`` write
       loads the counter.
   * - ``test=resets``
     - a slice write during ``rst_n`` never acknowledged; a write acknowledged after the reset
       undone
     - The bridge issued the access while the slice was still in reset, and checked the
       request's fall before the reset. It now waits two cycles after the reset and repeats a
       write caught by the reset.

Mutant survivors (each needs a better test; none is answered by changing the design):

.. code-block:: text

   3   lvc_watchdog.sv:150   fetch_index[0] stuck at 1
   4   lvc_property_unit.sv:145  cfg_bound[18] inverted in the threshold
   10  lvc_find_first.sv:31  vector[95] stuck at 1
   15  lvc_stat_counter.sv:28  byte_step[0] stuck at 0
   17  lvc_event_counters.sv:172  snap bit 21 of the second counter stuck at 0
   20  lvc_clock_gate.sv:10  scan_en stuck at 0 at one gate
   22  lvc_unit_overdue.sv:17  scrub compare stuck at 0
   29  lvc_watchdog.sv:198  flush stuck at 0 in arrive_now
   93, 94, 96, 108 (control, 16 of 20 caught): drain state, scrub pointer, released, decide_queued

Not run: coverage, gate-level simulation.
