Crenelo-LVC interface
=====================

This document gives what is seen at the ports and registers of ``lvc_top`` and of the hardened
slice ``lvc_slice``. It is the reference for the testbench and the reference model: every
field, reset value, record format and collision outcome that they check is stated here once.
The design itself, its pipeline and its floorplan are described in the specification.

Conventions
-----------

A *beat* is one cycle of ``clk`` in which ``probe_valid`` is high. Beats are numbered by each
slice's beat counter (33 bits, modulo 2^33), which starts at 0 after reset and advances by one
for every beat that the slice checks. A *property* is one of the 32 property units, numbered
``4 * slice + unit``. Register addresses are word addresses on ``reg_addr``. Unless a field
says otherwise, reserved bits read 0 and writes to them are ignored, and every register of the
``clk`` domain is reset by ``rst_n``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Checker clock, 1.0 ns (10 ns in shift mode)
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``probe_valid``
     - in
     - ``clk``
     - A beat is present on ``probe_data``
   * - ``probe_data[511:0]``
     - in
     - ``clk``
     - Probe vector. Field k is bits ``16k+15:16k``
   * - ``viol_valid``
     - out
     - ``clk``
     - ``viol_record`` carries a record in this cycle (valid-only, no back-pressure)
   * - ``viol_record[71:0]``
     - out
     - ``clk``
     - Report record, format below
   * - ``stop_req``
     - out
     - ``clk``
     - Stop request to the emulator control, held until cleared by software
   * - ``reg_clk``
     - in
     -
     - Register port clock, 4.0 ns, asynchronous to ``clk``. It may stop between transfers
       once ``reg_ack`` is low, but must run while ``rst_n`` is low.
   * - ``reg_rst_n``
     - in
     - async
     - Reset of the ``reg_clk`` domain and of the ``clk`` side of the register handshake
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Request of the four-phase handshake
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read; stable while ``reg_req`` is high
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Word address; stable while ``reg_req`` is high
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data; stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge of the four-phase handshake
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high; 0 after a write
   * - ``scan_en``
     - in
     -
     - Scan shift enable; 0 in functional and BIST modes
   * - ``scan_in[274:0]``
     - in
     -
     - Scan chain inputs: bits ``32s+31:32s`` feed slice s, bits 256 to 273 the top's ``clk``
       chains, bit 274 the top's ``reg_clk`` chain
   * - ``scan_out[274:0]``
     - out
     -
     - Scan chain outputs, numbered as ``scan_in``

Probe input
~~~~~~~~~~~

``probe_data`` is sampled in every cycle in which ``probe_valid`` is high. There is no
back-pressure. A beat is ignored, and not counted anywhere, while the ``clk`` domain is in reset.
Because ``rst_n`` is synchronized into ``clk``, beats at the first two rising edges of ``clk``
after ``rst_n`` rises are ignored too, and the beat at the third is the first checked.
A beat that arrives while the checker is draining, drained or in BIST is not checked and is
counted in ``NOT_CHECKED``. A beat that arrives with a ``clear_run`` is checked, in the run
before the clear or as the first beat of the run after it.

Register handshake
~~~~~~~~~~~~~~~~~~

A transfer is a four-phase handshake on ``reg_clk``:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
   They stay stable until ``reg_ack`` is high.
2. The design performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   from that edge and stays valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The design lowers ``reg_ack``. A new request may be raised in the next cycle.

Every request gets exactly one acknowledge. The register ``RSTAT`` lives in the ``reg_clk``
domain and is answered without crossing into ``clk``; every other register lives in the ``clk``
domain. An access to an address that holds no register reads 0, ignores the write, and is
acknowledged normally.

Access times are given in cycles of ``reg_clk``, from the edge at which ``reg_req`` is first
seen high, which counts as cycle 1, to the edge at which ``reg_ack`` rises. An access to
``RSTAT`` takes 1 cycle (its ``reg_ack`` rises at the edge that first sees ``reg_req``). An
access to a top register, or to any other address outside the slice windows (a read of the
broadcast window included), takes 5 cycles, and an access in a slice window or a write to the
broadcast window takes 6 cycles. These times hold when ``reg_req`` rises two or more cycles
after ``reg_ack`` fell. A request raised sooner after an access to a ``clk`` register can take
up to two cycles more.

While the BIST controller reads the results at the end of a run, an access in a slice window or
a write to the broadcast window waits for up to 60 cycles of ``clk``, and top registers do not
wait. Such an access returns its normal data and leaves the results unchanged.

Report record
-------------

``viol_record`` and the slice's ``rpt_record`` carry the same fields. The top inserts the slice
number in the property field.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - ``71:69``
     - ``kind``
     - 1 ``UNTIL``, 2 ``OVERDUE``, 3 ``DUPLICATE``, 4 ``AGE_OVERFLOW``, 5 ``UNRESOLVED``
   * - ``68:64``
     - ``property``
     - ``4 * slice + unit``
   * - ``63:57``
     - ``tag``
     - Obligation tag; 0 for ``UNTIL``
   * - ``56:24``
     - ``beat``
     - See the table below (33 bits)
   * - ``23:0``
     - ``fairness``
     - See the table below (24 bits)

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Kind
     - Class
     - ``beat``
     - ``fairness``
   * - ``UNTIL``
     - violation
     - the failing beat
     - the unit's fairness count after that beat
   * - ``OVERDUE``
     - violation
     - the obligation's start beat
     - the fairness count stored at allocation
   * - ``DUPLICATE``
     - informational
     - the beat of the refused trigger
     - the unit's fairness count after that beat
   * - ``AGE_OVERFLOW``
     - informational
     - the obligation's start beat
     - the fairness count stored at allocation
   * - ``UNRESOLVED``
     - drain
     - the obligation's start beat
     - the fairness count stored at allocation

Property semantics
------------------

Each property unit has the configuration of ``UNIT_CTRL``, ``UNIT_TAGS`` and ``UNIT_BOUND``.
In every beat that it checks, with the unit enabled, let ``trig``, ``dis``, ``hold`` and
``fair`` be the selected predicates, ``T`` the allocation tag and ``D`` the discharge tag
(bits ``8*offset+6:8*offset`` of the vector), and ``F`` the unit's fairness count before the
beat. Then ``F' = F + fair`` modulo 2^24, and the beat is processed in four steps:

1. Retirement. If ``dis`` and ``D`` is pending, the obligation of ``D`` is retired
   (``evt_discharge``).
2. Allocation. If ``trig``:

   - if ``dis`` and ``T == D``, the trigger is satisfied in its own beat and nothing is
     allocated, whether or not the tag was pending;
   - else, if ``T`` is pending, a ``DUPLICATE`` record is made and nothing changes;
   - else ``T`` is allocated (``evt_trigger``): it becomes pending with start beat = this
     beat and stored fairness = ``F'``, and it is *watched*. It takes the next slot of the
     unit's 128-slot age queue in allocation order. If that slot still holds a watched
     obligation O (128 allocations after O's), O moves to one of four long-lived registers.
     If all four are in use, O gets an ``AGE_OVERFLOW`` record and is no longer watched; it
     stays pending.

3. Until check. If the unit is an until property, ``hold`` is false, and any tag is pending
   after steps 1 and 2, an ``UNTIL`` record is made (``evt_violation``), and every pending
   obligation of the unit is cleared, together with the age queue and the long-lived
   registers.
4. Overdue check. Unless the bound is ``0xFFFFFF``, every watched pending obligation whose
   age ``(F' - stored fairness) mod 2^24`` exceeds the bound is *overdue*: it gets exactly one
   ``OVERDUE`` record (``evt_overdue``) and is no longer watched. It stays pending until its
   discharge, a clear or the drain. An overdue obligation stays overdue when the bound is
   later raised or set to ``0xFFFFFF``.

The fairness count becomes ``F'``. A disabled unit ignores its predicates, keeps its
fairness count, and keeps its pending obligations, which are still watched. A new bound
applies to watched obligations without waiting for a beat, in a disabled unit too. Those
already past it get their ``OVERDUE`` records, the first within 10 cycles of ``clk`` after the
write of ``UNIT_BOUND`` is acknowledged.

Records of the overdue check are issued one a cycle per unit. Where several obligations of
one unit fall overdue in the same beat, the oldest is issued within the latency below and the
others follow in allocation order, long-lived obligations first. An obligation that is
discharged while it waits its turn still gets its ``OVERDUE`` record, issued at its discharge
ahead of the others. An obligation that a clear (an until failure, ``CLEAR_RUN`` or BIST entry)
removes while it waits its turn may lose its record; this can only happen within 140 cycles of
the beat that made it overdue.

Record delivery and drops
~~~~~~~~~~~~~~~~~~~~~~~~~

A unit issues at most one violation-lane record (``OVERDUE`` or ``AGE_OVERFLOW``) and one
beat-lane record (``UNTIL``, ``DUPLICATE`` or ``UNRESOLVED``) a cycle. Where a beat makes both
an ``UNTIL`` and a ``DUPLICATE`` record, the ``DUPLICATE`` record is dropped. Where an
``AGE_OVERFLOW`` record meets an ``OVERDUE`` record in one cycle, the ``AGE_OVERFLOW`` record is
dropped. Each lane of each unit feeds a report queue of four records in its slice, and a record
that finds its queue full is dropped. ``UNRESOLVED`` records wait for space and are never
dropped. Every dropped record is counted in its slice's ``DROP_*`` counter of its kind, so that
for each kind the records received at ``viol_record`` plus the drops counted equal the records
made. The slice's output sends from a beat lane only when no violation lane holds a record,
and takes the lanes of each class round-robin. The top takes the eight slices round-robin, one
record a cycle.

``evt_trigger``, ``evt_discharge``, ``evt_violation`` (``UNTIL`` issued) and ``evt_overdue``
(``OVERDUE`` issued) are counted by the top's statistic counters whether or not the record
was later dropped.

Stop request
~~~~~~~~~~~~

``stop_req`` rises when ``CONTROL.stop_enable`` is 1 and a property whose ``STOP_MASK`` bit is
set issues an ``UNTIL`` or ``OVERDUE`` record. It stays high until software writes
``COMMAND.clear_stop``. A violation in the cycle of the clear wins, and ``stop_req`` stays high.

Latency
~~~~~~~

Latency is the number of the rising edge of ``clk`` after which ``stop_req`` is high, counting
the edge that samples the beat at the pins as edge 1, as in the table of the specification,
section "Pipeline".

.. list-table::
   :header-rows: 1
   :widths: 48 16 36

   * - Cause
     - Latency
     - Note
   * - ``UNTIL`` in beat b
     - 8
     -
   * - ``OVERDUE`` of the oldest watched obligation, made by the fairness event of beat b
     - 8 to 10
     - 10 at most, also just after a retirement reloads the watchdog
   * - further ``OVERDUE`` records of the same beat
     - one a cycle
     - after the first

Registers
---------

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4C564301``
   * - ``0x0001``
     - ``CONTROL``
     - RW
     - [0] ``stop_enable`` (0)
   * - ``0x0002``
     - ``COMMAND``
     - WO
     - Write 1 to act, reads 0: [0] ``clear_stop``, [1] ``drain``, [2] ``clear_run``,
       [3] ``bist_start``, [4] ``snapshot``. Bits written together act together, but ``drain``
       is ignored when written with ``clear_run`` or with an accepted ``bist_start``, while
       ``drain_active`` is set, and during a BIST. ``clear_run`` during a BIST clears the units,
       and the BIST runs on.
   * - ``0x0003``
     - ``STATUS``
     - RO
     - [0] ``stop_req``, [1] ``drain_active`` (set from an accepted drain until ``clear_run``,
       an accepted ``bist_start`` or reset), [2] ``drain_done``, [3] ``bist_active``,
       [4] ``bist_done``, [5] ``bist_pass``, [6] ``bist_refused`` (sticky until the next
       accepted ``bist_start``)
   * - ``0x0004``
     - ``STOP_MASK``
     - RW
     - [31:0] one bit per property (``0xFFFFFFFF``)
   * - ``0x0008``
     - ``RSTAT``
     - RW1C
     - ``reg_clk`` domain, reset by ``reg_rst_n``: [0] ``clk_reset_seen`` (1 after
       ``reg_rst_n``; set whenever the ``clk`` domain has been in reset; write 1 to clear),
       [1] ``clk_in_reset`` (RO, the ``clk`` domain is in reset now)
   * - ``0x0020 + k``
     - ``PRED[k]``
     - RW
     - Predicate k (0 to 31): [15:0] ``mask`` (0), [31:16] ``value`` (0)
   * - ``0x0040``
     - ``TRIGGERS_LO``
     - RW
     - Allocations accepted, bits 31:0; the read latches bits 47:32
   * - ``0x0041``
     - ``TRIGGERS_HI``
     - RW
     - [15:0] bits 47:32 latched by the last read of ``TRIGGERS_LO``
   * - ``0x0042``, ``0x0043``
     - ``DISCHARGES_LO/HI``
     - RW
     - Retirements accepted, as above
   * - ``0x0044``, ``0x0045``
     - ``VIOLATIONS_LO/HI``
     - RW
     - ``UNTIL`` and ``OVERDUE`` records issued, as above
   * - ``0x0046``, ``0x0047``
     - ``BEATS_LO/HI``
     - RW
     - Beats received outside reset, as above
   * - ``0x0048``, ``0x0049``
     - ``NOT_CHECKED_LO/HI``
     - RW
     - Beats received while draining, drained or in BIST, as above
   * - ``0x0050`` to ``0x0059``
     - ``SNAP_*``
     - RO
     - The five counters as captured by the last ``COMMAND.snapshot``, in the same order
       (``_LO`` at even, ``_HI`` at odd addresses)
   * - ``0x1000 + 0x100 s + a``
     - slice s
     - --
     - Slice s (0 to 7) register at local address ``a`` (0 to ``0xFF``)
   * - ``0x1800 + a``
     - all slices
     - WO
     - Write of local address ``a`` in all eight slices; reads 0

The statistic counters are 48 bits wide, count from 0 after reset, and wrap. Events are counted
at edge 11, four cycles after the flags reach the top, and ``BEATS`` and ``NOT_CHECKED`` count a
beat at edge 5, six cycles before its events (edges numbered as in section "Latency"). A
counter can be preset, for example to test a read across bit 32: a write to ``_HI`` stores bits
47:32, and the following write to ``_LO`` loads the whole counter with them and the written low
word. A preset in a cycle with events loses that cycle's events. A read of ``_HI`` returns the
bits latched by the last read of ``_LO``, not bits written for a preset.

Slice registers
~~~~~~~~~~~~~~~

Local addresses, with unit u from 0 to 3 and macro m from 0 to 7 (``m = 2u`` is unit u's tag
memory, ``m = 2u + 1`` its age queue):

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Local
     - Name
     - Access
     - Fields (reset value)
   * - ``0x08u + 0``
     - ``UNIT_CTRL``
     - RW
     - [0] ``enable`` (0), [1] ``kind``: 0 eventually, 1 until (0), [8:4] ``trigger_sel``,
       [13:9] ``discharge_sel``, [18:14] ``hold_sel``, [23:19] ``fairness_sel`` (all 0)
   * - ``0x08u + 1``
     - ``UNIT_TAGS``
     - RW
     - [5:0] ``alloc_offset``, [13:8] ``discharge_offset``: byte positions of the tags (0)
   * - ``0x08u + 2``
     - ``UNIT_BOUND``
     - RW
     - [23:0] ``bound`` in fairness events; ``0xFFFFFF`` switches the check off
       (``0xFFFFFF``)
   * - ``0x08u + 3``
     - ``UNIT_FAIR``
     - RO
     - [23:0] fairness count
   * - ``0x08u + 4``
     - ``UNIT_STATUS``
     - RO
     - [0] any tag pending, [3:1] long-lived registers in use (0 to 4). A register is freed
       when its obligation is retired or falls overdue.
   * - ``0x20``
     - ``DROP_UNTIL``
     - RO
     - ``UNTIL`` records dropped (32 bits, wraps)
   * - ``0x21``
     - ``DROP_OVERDUE``
     - RO
     - ``OVERDUE`` records dropped
   * - ``0x22``
     - ``DROP_DUPLICATE``
     - RO
     - ``DUPLICATE`` records dropped
   * - ``0x23``
     - ``DROP_OVERFLOW``
     - RO
     - ``AGE_OVERFLOW`` records dropped
   * - ``0x28``
     - ``SLICE_STATUS``
     - RO
     - [0] ``drain_done``, [1] ``draining`` (falls when ``drain_done`` rises),
       [2] ``bist_select``
   * - ``0x2A``
     - ``BEAT_LO``
     - RW
     - Beat counter bits 31:0; a write sets them
   * - ``0x2B``
     - ``BEAT_HI``
     - RW
     - [0] beat counter bit 32; a write sets it, and a beat in the cycle of the write is
       still counted in bits 31:0
   * - ``0x30 + m``
     - ``BIST_RESULT``
     - RO
     - [0] ``done``, [1] ``fail``, [14:8] first failing address (all 0 until a BIST ends)

Operations
----------

Start of a run
~~~~~~~~~~~~~~

After reset, write the predicates, the units' configuration with ``enable`` set last, then
``STOP_MASK`` and ``CONTROL``. To test the beat counter's wrap, write ``BEAT_LO`` and
``BEAT_HI`` through the broadcast window while no beats flow.

Drain
~~~~~

``COMMAND.drain`` ends the run. From the cycle in which each slice receives it, the slice
checks no more beats (they are counted in ``NOT_CHECKED``). It lets the beats already inside
finish, lets the watchdog issue every ``OVERDUE`` record that is due, and then stops the
watchdog. Each unit then reports every pending obligation in tag order as ``UNRESOLVED``,
including those already reported overdue. ``STATUS.drain_done`` rises when every slice has
finished and the last record has left at ``viol_record``. Pending state is kept until
``COMMAND.clear_run``, which clears every unit's pending tags, age queue, long-lived
registers and fairness count (not the configuration, the beat counter or the drop counters)
and starts checking again.

Memory BIST
~~~~~~~~~~~

``COMMAND.bist_start`` is accepted unless a drain is in progress or a BIST is running; a refused
start sets ``STATUS.bist_refused`` and changes nothing else. An accepted start clears every
unit's state as ``clear_run`` does, sets ``STATUS.bist_active``, and runs March C- over all 64
memories in parallel, first with a solid background and then with a checkerboard background
(bit i of the word at address a is ``i[0] XOR a[0]``). While ``bist_active`` is set, beats are
not checked and no record, event or stop request is made. At the end ``bist_active`` falls,
``bist_done`` and ``bist_pass`` are set, each memory's ``BIST_RESULT`` holds its outcome, and
checking resumes with cleared state. A March run takes about 2,600 cycles. The results stay
until the next accepted ``bist_start`` or reset.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 cycles of ``clk``
     - Resets the ``clk`` domain: configuration, units, slices, counters, BIST results and
       ``stop_req``. Beats are ignored. An access to a ``clk`` register is held and is
       performed and acknowledged after the reset ends. A write acknowledged two or more
       ``clk`` cycles before the reset started is undone by it, which
       ``RSTAT.clk_reset_seen`` shows.
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - Resets the ``reg_clk`` domain and the ``clk`` side of the handshake. A transfer in
       progress is abandoned without acknowledge; a write in it may or may not have taken
       effect. ``reg_ack`` is low during the reset. The ``clk`` registers and the checking are
       not affected.

A reset is asserted by its pin going low, without regard to either clock, and ends when the pin
goes high. While a domain is in reset its port accepts no transfer: ``reg_req`` high during
``reg_rst_n`` is taken as a request once the reset has ended. A request raised in the first
``reg_clk`` cycle after either reset ends is accepted and acknowledged once the ``clk`` side has
left reset. Both resets may be asserted together, in any order.

Collision outcomes
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Trigger and discharge of one tag in one beat
     - The trigger is satisfied; nothing is allocated. A pending obligation of the tag is
       retired.
   * - Trigger on a pending tag
     - ``DUPLICATE`` record; the obligation keeps its start beat and stored fairness.
   * - Discharge in the beat whose fairness event would make its obligation overdue
     - The discharge comes first: no ``OVERDUE`` record.
   * - Configuration written while beats flow
     - The new value applies from a beat between the request and the acknowledge; which one is
       free. Beats that reach the pins after the acknowledge use it.
   * - ``BEAT_LO``/``BEAT_HI`` written while beats flow
     - The order of the write and of the beats around it is free.
   * - Drain while beats arrive
     - Beats after the drain reaches a slice are not checked and are counted in
       ``NOT_CHECKED``; the drain always finishes.
   * - ``bist_start`` while a drain or a BIST is in progress
     - Refused; ``STATUS.bist_refused`` is set.
   * - ``clear_run`` during a drain
     - The drain is abandoned and the units are cleared.
   * - Counter read at full counting rate
     - ``_LO`` then ``_HI`` gives one untorn 48-bit value. ``SNAP_*`` gives all five counters
       from one cycle.
   * - ``clear_stop`` in a cycle with a new violation
     - ``stop_req`` stays high.
   * - ``rst_n`` at any cycle of a transfer
     - Exactly one acknowledge. A write not yet acknowledged takes effect after the reset, and so
       does a write whose acknowledge rose less than one ``clk`` cycle before ``rst_n`` fell. One
       whose acknowledge rose one to two ``clk`` cycles before may or may not take effect. A
       read returns the register's value after the reset, except where ``rst_n`` falls in the
       last 3.5 cycles of ``reg_clk`` before the acknowledge: the read data is then already held
       for the crossing and is the value from before the reset.
   * - ``reg_rst_n`` at any cycle of a transfer
     - No acknowledge for that transfer; a write may or may not take effect.
   * - Access in the first cycle after a reset ends
     - Accepted and acknowledged as usual.

Slice ports
-----------

Every input of ``lvc_slice`` is registered at the slice edge and every output comes from a
register at the slice edge, so the top and the slice each own a whole path segment.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - Clock
   * - ``rst_n``
     - in
     - west
     - Synchronous reset, active low, registered in the top
   * - ``bcast_valid``, ``bcast_vector[511:0]``, ``bcast_pred[31:0]``
     - in
     - west
     - Beat, vector and predicate bits from the broadcast stage
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - west
     - Register access, one cycle
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - out
     - west
     - Answer, four cycles after ``cfg_valid`` (also for a write, with data 0)
   * - ``bist_select``
     - in
     - west
     - Collar select: 1 for BIST
   * - ``bist_write``, ``bist_read``, ``bist_addr[6:0]``, ``bist_value``, ``bist_checker``
     - in
     - west
     - March operation for every memory: write or read at ``bist_addr`` with background
       ``value`` (solid) or ``value XOR`` the checkerboard
   * - ``bist_clear``
     - in
     - west
     - Clears every ``BIST_RESULT``
   * - ``bist_finish``
     - in
     - west
     - Sets ``done`` in every ``BIST_RESULT``
   * - ``ctl_drain``, ``ctl_clear``
     - in
     - west
     - One-cycle commands
   * - ``ctl_done``
     - out
     - west
     - Drain finished and the slice's report queues are empty
   * - ``scan_en``, ``scan_in[31:0]``
     - in
     - west
     - Scan
   * - ``scan_out[31:0]``
     - out
     - west
     - Scan
   * - ``evt_trigger[3:0]``, ``evt_discharge[3:0]``, ``evt_violation[3:0]``,
       ``evt_overdue[3:0]``
     - out
     - east
     - Event flags of each unit for one cycle
   * - ``rpt_valid``, ``rpt_record[68:0]``
     - out
     - east
     - One record (fields as ``viol_record`` without the slice number)
   * - ``rpt_ready``
     - in
     - east
     - One credit returned by the top for each record it has passed on

The report port is credit-based: the slice starts with four credits after reset, spends one for
every cycle with ``rpt_valid`` high, and gains one for every cycle with ``rpt_ready`` high.
