Testbench, coverage and mutants
===============================

``signoff run signoff/lvc_top.toml --only lock,design,bench,coverage,mutants -j 3`` on the RTL of
this landing, with the bench that adds the tests below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        16 of 16 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 257 s
   FAIL  mutants      2 of 3 items passed, 791 s
           fail pending/all: nothing fails under the pending row lvc_top:mutants:all: remove the row
   coverage lines     100 % (at least 90), 1087 of 1087 covered
   coverage branches  100 % (at least 90), 392 of 392 covered
   mutants all        86.667 % (at least 85), 26 of 30 caught
   mutants control    90 % (at least 70), 18 of 20 caught

The only failure is the pending row of the mutants, which the bars no longer need. The row was
removed from ``signoff/pending`` after this run.

Tests added
-----------

The statistic counters had been counted across bit 32 only. A lost carry into bits 47:40 of
``TRIGGERS`` (mutant 15) therefore passed every run. The ``registers`` run now presets all five
counters just below bit 40 and then just below their 48-bit wrap, and counts across both with
the sustained traffic, until failures in every sixteenth beat and beats sent while drained.
The bench compares ``VIOLATIONS`` and ``BEATS`` modulo 2^48, and rebases its record count on a
preset of ``VIOLATIONS``.

.. code-block:: text

   [registers] counters across bit 40: TRIGGERS 010000000700, VIOLATIONS 010000000010, NOT_CHECKED 010000000018
   [registers] counters across the wrap: TRIGGERS 000000000700, VIOLATIONS 000000000010, NOT_CHECKED 000000000018
   mutant 15: ERROR [registers cycle 12129] counters across bit 40: TRIGGERS 1792, expected 1099511629568

The ``watchdog`` run has two new scenarios on all 32 units. In the first, a tag that is not
pending is discharged in the beat before a retirement that frees a watchdog entry, and that tag's
old slot now holds a queued obligation. In the second, an obligation becomes long-lived when the
queue wraps onto its slot while the watchdog is full, so the new obligation in that slot waits in
the queue, and the long-lived one is then discharged. Every queued obligation must still get its
``OVERDUE`` record. The first catches a fetch killed by a stale released slot (control mutant
96), the second a slot freed for an obligation that was not queued (control mutant 108).

.. code-block:: text

   mutant 96:  ERROR [watchdog cycle 5621] free tag discharged before a fetch: slice 6 counted 15 OVERDUE drops, the records missing need 16 to 16
   mutant 108: ERROR [watchdog cycle 6533] long-lived discharged, queued successor: slice 2 counted 10 OVERDUE drops, the records missing need 11 to 11

Coverage missed two branches before: the default arm of the top read multiplexer, reached by
a read of the unmapped top addresses ``0x0060`` to ``0x007F``, and the BIST controller waiting for
a slice access before it reads the results. The ``registers`` run now reads ``0x0067`` and
``0x007F``. The ``bist`` run reads slice registers back to back through both March runs and checks
their values. In the faulty BIST one of these reads is in flight when the controller claims the
slice bus, so that branch is reached by timing and not by construction. A change of the March
run's length can lose it again, which coverage will show.

.. code-block:: text

   [bist] first BIST: 64 slice reads during the run, the longest took 14 reg_clk cycles
   [bist] faulty BIST: 68 slice reads during the run, the longest took 14 reg_clk cycles

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Mutants caught, all
     - 25 of 30 (83%)
     - 26 of 30 (87%)
   * - Mutants caught, control
     - 16 of 20 (80%)
     - 18 of 20 (90%)
   * - Lines covered
     - 1086 of 1087
     - 1087 of 1087
   * - Branches covered
     - 390 of 392
     - 392 of 392
   * - Cycles, twelve runs
     - 125,876
     - 132,736
   * - Wall time, twelve runs
     - 22.5 s
     - 20.3 s

The wall times depend on the machine's load; the cycle counts do not.

Survivors
---------

None of these changes what the interface document lets a test see.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no test catches it
   * - 10
     - ``lvc_find_first`` bit 95 stuck at 1 in ``bit_first``
     - The wrong bit is set only when bits 88 to 95 are all 0. Group 11 is then neither found nor
       first, so index and one-hot ignore it, and the mask of ``several`` removes it. No output of
       the find-first changes.
   * - 20
     - test enable of slice 3's clock gate for vector bits 128 to 191 stuck at 0
     - With ``scan_en`` high the gate would also open in idle cycles. The units read that register
       only in a beat, when the gate opens anyway. ``scan_en`` is 0 in functional and BIST modes,
       and shifting is checked on the netlist by the scan shift simulation.
   * - 22
     - scrub compare of the window that does not cross zero stuck at 0
     - That window arises only when the fairness count is at most the bound. An obligation in it
       needs a stored fairness above the count, so the 24-bit count must wrap after its
       allocation: 2^24 fairness events, about 40 minutes of this bench.
   * - 29
     - ``flush`` ignored for an arriving word
     - The dead word takes the first free entry, and an allocation in the same cycle takes the
       second instead.
       Order bits are rewritten at every insertion, so only the scrubber's visit to that entry
       moves. After a ``UNIT_BOUND`` write the record may come a few cycles earlier or later,
       within the specification's window of about ten cycles.
   * - 93
     - drain state bit 1 stuck at 0 in the default arm
     - The default arm holds states 5, 6 and 7. Bit 1 of ``DRAIN_DONE`` (5) is 0 already, and 6
       and 7 are never entered.
   * - 94
     - scrub pointer bit 1 inverted
     - The scrubber visits the eight entries in the order 2, 1, 0, 3, 6, 5, 4, 7. As for mutant 29,
       only the cycle of a record after a ``UNIT_BOUND`` write moves.

Not run: gate-level simulation and every check after synthesis.
