Crenelo-LVC design review
=========================

The plan was reviewed before any design work by reviewers who had no part in it, working from the
requirements and the plan alone. Each row gives the failing case they showed, its severity, the fix
now in the specification, and the testbench run or flow run that covers it. Bench runs are named by
their plusargs (``test=NAME``); directed cases of the ``test=cases`` run are named by their file in
``tests/cases``. A second review worked further cases through the plan; its rows are numbered R1 to
R5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Retired entries ahead of a live one made the watchdog pop one stale head a cycle, so an
       overdue obligation reached ``stop_req`` about 109 cycles late; an until failure did the same.
     - serious
     - Live bit per slot, slot kept in the tag memory word, circular find-first to the oldest live
       slot.
     - ``test=watchdog``; cases ``review_1_retired_entries``, ``review_1_until_clear``
   * - 2
     - A full age queue stopped watching new obligations, so an unqueued tag was never reported
       overdue.
     - serious
     - Four long-lived registers per unit for obligations still live at the wrap; a fifth gets a
       counted ``AGE_OVERFLOW`` record.
     - ``test=watchdog``, ``test=records``; cases ``review_2_full_queue``, ``age_overflow``
   * - 3
     - Staleness judged by a later start beat failed across the beat counter's wrap and reported a
       timely obligation overdue.
     - serious
     - No decision compares beats; start beats are kept modulo 2^33.
     - ``test=wrap``; case ``review_3_beat_wrap``
   * - 4
     - Drops were counted in the top's queue, which never fills, while records were lost in the
       slices.
     - serious
     - Each slice's report queues drop and count per kind; violation lanes go first; drain records
       wait.
     - ``test=drops``
   * - 5
     - A ``clk`` reset during a register transfer cut the acknowledge, so a transfer was
       acknowledged and undone or repeated.
     - serious
     - The ``clk`` side of the handshake is reset by ``reg_rst_n`` brought into ``clk``;
       ``rst_n`` only holds the access; a sticky status bit records the ``clk`` reset.
     - ``test=resets``
   * - 6
     - BIST started with obligations pending produced false records and a stop request from March
       data.
     - serious
     - BIST entry clears the units; while the collar select is BIST, watchdog, drain and beats are
       held at zero.
     - ``test=bist``
   * - 7
     - The drain walked the queue, so an obligation already reported overdue was never reported
       unresolved.
     - serious
     - The drain walks the pending bits and reads the tag memory.
     - ``test=records``; case ``review_7_drain_overdue``
   * - 8
     - The slice port split left no room for skew and on-chip variation; a boundary path met both
       budgets and failed flat by 125 ps.
     - serious
     - 30 ps uncertainty, 100 ps skew, 60 ps variation, 610 ps top, 200 ps slice; probe pins
       centred; spine on M7; optional repeater stage.
     - Flat timing across both levels (first full pass, not run yet)
   * - 9
     - The pending-bit loop with a binary decode took about 1,100 ps at RVT.
     - minor
     - Stage 5 registers one-hot tags.
     - Placed slack through the pending flops (slice placement run)
   * - 10
     - The insertion-delay split left 15 ps against the late derate.
     - minor
     - 320 ps top plus 220 ps slice, measured at SS with late derates.
     - Insertion-delay script (first full pass, not run yet)
   * - 11
     - The ``probe_valid`` clock-gate enable could not reach the far end of a 720 um edge.
     - minor
     - Stage 1 is not gated and the probe pins are centred.
     - Top placement run: setup to the clock-gate enables
   * - 12
     - Pins facing north or south would need a 90 degree macro rotation, crossing the M4 pins and
       power stripes.
     - minor
     - Macros R0 or MY only, logic beside the pin edge.
     - Floorplan check in CI (orientation, pin side)
   * - 13
     - With its whole M5 strap as the source, the slice never saw the drop along the strap between
       the top's feeds.
     - minor
     - The slice's IR analysis takes its sources at the top's feed points.
     - Slice IR run (first full pass, not run yet)
   * - 14
     - Beats dropped during a ``clk`` reset cannot be counted in ``clk``.
     - minor
     - Such beats are ignored and not counted; the sticky ``reg_clk`` bit reports the reset.
     - ``test=resets``
   * - 15
     - A drain issued while beats arrive never finished.
     - minor
     - The drain stops taking beats, empties the pipeline and stops the watchdog.
     - ``test=drain``
   * - 16
     - An until failure and an overdue of one unit in one cycle made two records and one count.
     - minor
     - Separate ``evt_violation`` and ``evt_overdue`` flags, counted by one 64-input tree.
     - ``test=records``; case ``review_16_coincidence``
   * - 17
     - A 48-bit counter read as two words moved by about 640 between the reads.
     - minor
     - Reading the low word latches the upper bits; counters can be preset to test bit 32.
     - ``test=registers``
   * - 18
     - ``retire_per_cycle`` over a whole run is below 32, because nothing retires in the first beat.
     - minor
     - Two snapshots of the counters within the steady phase.
     - ``test=workload``
   * - R1
     - Discharging an obligation that had left the age queue cleared the live bit of a newer
       obligation in its old slot, which then was never reported overdue; a long-lived obligation
       could be reported after its discharge.
     - serious
     - A queued bit per tag decides whether retirement clears the slot's live bit or a long-lived
       register holding the tag.
     - ``test=watchdog``; case ``second_1_discharge_after_queue``
   * - R2
     - An overdue obligation discharged while it waited its turn to be reported was never
       reported.
     - serious
     - Retirement checks the stored fairness read from the tag memory and issues the
       ``OVERDUE`` record of a still-watched overdue obligation.
     - ``test=watchdog``; case ``second_2_overdue_while_waiting``
   * - R3
     - The memory words needed 71 bits in 64-bit macros.
     - serious
     - Start beats are kept modulo 2^33, so both words are exactly 64 bits.
     - ``test=wrap``; case ``second_3_word_width``
   * - R4
     - Reloading the watchdog after a retirement took seven cycles and broke the 10-cycle limit;
       at a wrap every beat, slot 1 was overwritten before the watchdog had read it.
     - serious
     - Eight watchdog entries holding copies of the oldest queued slots, filled one slot a cycle,
       with new allocations entered directly; each entry keeps its own overdue bit.
     - ``test=watchdog``; case ``second_4_reload_latency``
   * - R5
     - The outcome of a same-beat trigger and discharge of an idle tag, and of a discharge in the
       beat that would make its obligation overdue, was open.
     - minor
     - A same-beat discharge satisfies the trigger whether or not the tag was pending; discharges
       take effect before that beat's overdue check.
     - Case ``second_5_same_beat``
