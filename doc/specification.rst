Crenelo-LVC specification
=========================

Crenelo-LVC checks liveness properties on an emulator's probe stream. It takes one 512-bit probe
vector per emulated cycle, evaluates 32 predicates on it, and checks 32 tagged eventually and
until properties in eight identical slices. It returns violation records and a stop request.
The design is built in ASAP7 for 1.0 GHz as two levels: the hardened slice ``lvc_slice``,
placed eight times, and the top ``lvc_top``. The interface document gives the ports,
registers, record format and collision outcomes; this document gives the design behind them.

Function
--------

The top registers the probe vector at the west edge, evaluates predicate k as
``(field_k & mask_k) == (value_k & mask_k)`` on field k (bits ``16k+15:16k``), and broadcasts
the vector, the 32 predicate bits and the valid bit to the eight slices. A slice holds four
property units. A unit selects its trigger, discharge, hold and fairness predicates from the 32
bits and takes its allocation and discharge tags (7 bits each) from configurable byte
positions of the vector. It keeps one pending bit per tag, a tag memory that stores each
obligation's start beat, stored fairness count and age-queue slot, and an age queue that feeds
its watchdog. The property semantics, the steps of a beat and the records are defined in the
interface document, section "Property semantics".

Each slice returns four event flags per unit and per cycle, and report records. The top counts
the flags with carry-shower full-adder trees (N = 32 for triggers, 32 for discharges, 64 for
until and overdue records together) into 48-bit statistic counters, merges the eight record
streams onto ``viol_record``, and raises ``stop_req``.

Pipeline
--------

Cycles are counted from the rising edge of ``clk`` that samples the beat at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Level
     - Registered result
   * - 1
     - top
     - Probe input registers at the middle of the west edge. They capture in every cycle and
       are not clock-gated.
   * - 2
     - top
     - 32 predicate bits; the vector and the valid bit delayed alongside (registers gated by
       the registered valid).
   * - 3
     - top
     - Broadcast registers that drive the spine.
   * - 4
     - slice
     - Slice input registers at the west edge (gated by ``bcast_valid``).
   * - 5
     - slice
     - Per unit: the four selected predicate bits, the binary tags, the one-hot 128-bit tags,
       the beat number.
   * - 6
     - slice
     - Per unit: pending update, memory writes, tag memory read at the discharge tag, until
       check, watchdog compare; event flags and records registered.
   * - 7
     - slice
     - Event and report output registers at the east edge.
   * - 8
     - top
     - ``stop_req`` at the east edge; the 128 event flags registered at the east strip.
   * - 9
     - top
     - The counting trees' middle level (N = 32 after four of nine adder levels, N = 64 after
       five of eleven).
   * - 10
     - top
     - The trees' sums (6, 6 and 7 bits); ``viol_valid`` and ``viol_record``.
   * - 11
     - top
     - The 48-bit statistic counters.

An until failure in beat b reaches ``stop_req`` at edge 8. The watchdog's overdue bits are set by
the fairness event of the beat in stage 6, so the oldest overdue obligation also reaches
``stop_req`` at edge 8. The limit is 10. The pending
bits are read and written in the one stage of edge 6, which is why stage 5 registers one-hot
tags: the 128-way lookup and update then need no decoder in the loop.

Property unit
-------------

Pending bits and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit keeps, per tag, a pending bit and a queued bit in flops. Queued means that the tag's
obligation holds a live slot of the age queue. Per slot it keeps a live bit. Stage 6 computes
from the one-hot tags:

- retire = discharge and pending[D];
- satisfied = trigger and discharge and T = D;
- duplicate = trigger and not satisfied and pending[T];
- allocate = trigger and not satisfied and not pending[T];
- until failure = until kind and not hold and (pending after retire and allocate) is not empty.

Every beat, the tag memory is read at D and written at T when allocating, with the start beat,
the stored fairness count and the slot. The word is read one cycle later, when the retirement
takes effect in the age queue: if the obligation was queued, its slot's live bit is cleared;
otherwise any long-lived register holding the tag is cleared. The queued bit itself is cleared
in stage 6. Because the tag's queued bit decides, a retired obligation that had already left
the queue can never clear the live bit of a newer obligation that reuses its slot.

The tag memory and the age queue are never read and written at one address in one cycle: a
same-beat trigger and discharge of one tag allocates nothing, and the watchdog reads only live
slots behind the tail.

Memory words
~~~~~~~~~~~~

Both memories are 128 x 64. The 40-bit beat counter of the plan and a 24-bit fairness count
with a 7-bit slot or tag need 71 bits, so the beat is kept modulo 2^33. The tag memory word is
``{start beat[32:0], stored fairness[23:0], slot[6:0]}`` and the age-queue word is
``{tag[6:0], start beat[32:0], stored fairness[23:0]}``. No decision compares beats, so the
wrap of the beat counter, every 8.6 s at 1 GHz, affects only the beat fields of records.

Watchdog
~~~~~~~~

The age queue is a ring of 128 slots written at the tail in allocation order. The watchdog
holds eight entries. An entry is either a copy of a queued slot or a long-lived obligation whose
slot the tail has overwritten; at most four entries are long-lived. Per slot, a live bit means
"queued and not yet copied into an entry". The live bits are kept relative to the tail (bit 0 is
the oldest slot) and shift by one on each allocation, so the circular search for the oldest
queued slot becomes a plain find-first over 128 bits. A fetch reads that slot from the age queue
and fills a free entry, one slot a cycle. A new allocation fills an entry directly, without a
read, when no queued slot is waiting to be copied, so that an obligation is watched from the
cycle after its allocation.

The overdue window is placed from an effective bound rather than from ``UNIT_BOUND`` itself. The
effective bound rises by one with each fairness event and is cut back to ``UNIT_BOUND`` whenever
that is lower, so an obligation that has fallen overdue stays inside the window when the bound
is raised or set to ``0xFFFFFF``. The check is off only while the effective bound is
``0xFFFFFF``. Every overdue decision (on arrival, in the scrubber, by a fairness event and at a
retirement) reads this window.

Each entry keeps an overdue bit. It is set when a fairness event moves the count past the
entry's bound (the stored fairness equals ``F`` minus the effective bound, the effective bound
equals ``UNIT_BOUND``, and the beat has a fairness event), and on arrival of a fetched word by a
window compare on the read data. Because allocations enter in
order and the count only rises, the oldest entry is the oldest watched obligation. One
``OVERDUE`` record a cycle is issued, oldest first, tracked by an order matrix; an issued
obligation leaves the watchdog. When ``UNIT_BOUND`` is written, a scrubber compares one entry a
cycle again, so the first ``OVERDUE`` record under a new bound is issued within 10 cycles of the
write's acknowledge.

When the tail reaches a slot whose obligation is still held in an entry, the entry becomes
long-lived, or, with four long-lived entries already in use, leaves the watchdog with an
``AGE_OVERFLOW`` record. Eight entries leave room for four long-lived obligations and four
copies, which keeps the oldest queued obligation copied before the tail overwrites its slot.
An entry already overdue by ``F`` gets its ``OVERDUE`` record instead.

A retirement drops a watched entry with the discharged tag in stage 6. Two cycles later the
tag memory's word frees the obligation's slot, if it is still queued, and cancels a fetch of
that slot in flight. If the retired obligation was still watched and lay in the window of its
retiring beat, with the check on in that same cycle, the unit issues its ``OVERDUE`` record then, ahead of the watchdog, whose own record
waits a cycle. An until failure or ``clear`` sets a registered flush, so the next cycle sees all
the unit's state empty; this keeps the until check out of the pending-bit loop.

Long-lived obligations
~~~~~~~~~~~~~~~~~~~~~~

At most four obligations per unit are held after the tail has overwritten their slots. A fifth
still watched at the wrap gets an ``AGE_OVERFLOW`` record; it stays pending and is reported by
the drain. The limit of four follows from the cost of an entry: each needs its own fairness
compare and order bits, about 600 cells.

Drain
~~~~~

On ``ctl_drain`` the slice stops taking beats. The units wait until stage 6 is empty and the
watchdog has issued every due record, then stop the watchdog. Each unit then walks its pending
bits in tag order with a find-first, reads the tag memory at each pending tag, and puts an
``UNRESOLVED`` record on its beat lane, waiting while the lane's queue is full. The slice raises
``ctl_done`` when all four units have finished and its queues and output register are empty.

Slice
-----

The slice registers every input at its west edge and every output at its east or west edge.
Its configuration registers sit on the ``cfg_`` bus, which has a fixed latency of four cycles.
The report path has eight queues of four records (a violation lane and a beat lane per unit),
per-kind drop counters, and an output register that sends one record a cycle while it holds a
credit from the top.

Memories
--------

Each unit has a tag memory and an age queue, each a 128 x 64 macro with one write and one read
port. The ASAP7 platform provides only single-port abstracts, so the project generates the
abstract of ``ram_128x64_1r1w`` with its own script: LEF, Liberty with no power, and a
behavioural model. It follows the platform's ``fakeram7_128x64`` in its figures (218 ps clock to
output, 50 ps setup and hold, pins on M4 on one edge, power on M4) and gives the second port its
own pins and area. Figures that depend on this abstract are estimates. Each macro sits behind
the wrapper ``lvc_sram`` and a BIST collar, which adds one two-input multiplexer on each address,
data and enable input and nothing on read data.

Memory BIST
-----------

The BIST controller in the top runs March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0``) with a solid and then a checkerboard background on all 64 macros at once, writing
through the write port and reading through the read port. It broadcasts one operation a cycle
on the ``bist_`` ports, so an element with a read and a write takes two cycles an address. Each
collar registers the expected word of a read, compares the read data one cycle later, and keeps
a fail flag and the first failing address. A full run takes 2,560 operation cycles plus a few
cycles of entry and exit.

Clocks and resets
-----------------

``clk`` (1.0 ns) clocks everything but the register port's front end, which runs on ``reg_clk``
(4.0 ns), asynchronous to ``clk``. In shift mode both run at 10 ns. Each reset pin goes through
a two-flop synchronizer in its own domain, whose output is the synchronous reset of that domain;
no other flop has an asynchronous reset, because no ASAP7 scan flop has one. The slices take the
``clk`` reset from a register in the top.

The ``clk`` side of the register handshake (request synchronizer, acknowledge, read-data hold) is
reset by ``reg_rst_n`` brought into ``clk`` through its own synchronizer, not by ``rst_n``, so a
``clk`` reset in mid-transfer never cuts an acknowledge in half. While ``rst_n`` holds the
``clk`` domain, that handshake keeps the request and performs it after the reset. A
``reg_clk`` status bit, set through a synchronizer of the ``clk`` domain's reset state, records
that the ``clk`` domain was reset, so that software knows to write the configuration again.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for 32 cycles of ``clk``. Its synchronizer takes 2 cycles, the slices'
registered reset one more, and the reset must then be seen in ``reg_clk`` through a two-flop
synchronizer (two 4 ns cycles and one of uncertainty, 12 ns) so that ``clk_reset_seen`` is set;
32 cycles leave more than twice that. ``reg_rst_n`` must stay low for 8 cycles of ``reg_clk``:
two for its own synchronizer, and 2 cycles of ``clk`` for the copy that resets the ``clk`` side
of the handshake, with room for the request and acknowledge synchronizers to empty.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Held by case analysis
   * - ``func``
     - 1.0 ns
     - 4.0 ns
     - ``scan_en`` = 0, collar select = functional
   * - ``bist``
     - 1.0 ns
     - 4.0 ns
     - ``scan_en`` = 0, collar select = BIST
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

Capture uses the ``func`` timing. The collar select is the output of the slice's input register
of ``bist_select``, so the case analysis is set on that register's output pin.

Scan
----

Every flop is a scan flop in a chain of at most 400 flops on one clock, so no lockup latch is
needed. The first synthesis gave 11,140 flops in a slice, so each slice has 32 chains of about
348 flops, which leaves 13% spare, each brought to its own pair of top-level ports on the south
edge. The top's own flops (about 6,200 on ``clk`` after the merge took four slots a slice) form
eighteen ``clk`` chains and one ``reg_clk`` chain. Clock gates are ICG cells behind the wrapper
``lvc_clock_gate``, with their test enable on ``scan_en``. Synthesis gives
``ICGx*_ASAP7_75t_R``. In the slice, the clock tree step swaps each gate for
``ICGx4_ASAP7_75t_SL``, because an ICGx1 made every gated branch about 40 ps late and a slow
gate forces a delay buffer onto the ungated root. These gates count toward the SLVT share. No
chain ends on a synchronizer's first stage.

Floorplan
---------

The slices stand in one column of eight in the same orientation, with 10 um channels. The
probe enters on the west edge and the results leave on the east edge, so data crosses every
slice from west to east. The west strip holds the probe registers, the predicate compares and
their mask and value registers behind the pins, and the broadcast spine on M7 with branches into
each slice's west edge. The east strip holds the record merge, counters, stop logic and output
registers. The south strip holds the register port, its synchronizers, the register file, the
BIST controller and the scan ports.

A slice is landscape, about 2:1. Its west band holds the input registers and tag extraction.
Four property columns follow to the east, one unit each, with its tag memory flush with the north
edge and its age queue flush with the south edge. The macros are placed R0 or MY only, because
their M4 pins and M4 power stripes must stay horizontal, and each unit's logic sits beside its
macros' pin edges and in the middle band. The report queues and output registers sit at the
east edge. Slices route on M1 to M5 with their supply pins on M5; the top routes signals on M1
to M7 and its grid on M8 and M9.

Power grid
----------

The top's own cells take their supply from rails on M1 and M2 and straps on M5 in the strips.
A mesh on M8 and M9 covers the whole die and is fed from bumps on M9. Each slice's M5 straps
are its supply pins, and the top joins them with a via stack at every crossing of an M8 strap
of the same net.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails in the strips
   * - M5
     - 0.216 um
     - 4.32 um
     - straps in the strips, and the slices' own straps
   * - M8
     - 2.0 um
     - 6.48 um
     - horizontal mesh, feeds the slices
   * - M9
     - 2.0 um
     - 6.48 um
     - vertical mesh, takes the bumps

The M8 pitch divides the slice pitch of 129.6 um, so every slice is fed at the same rows: 18 of
each net, at most 6.48 um apart. A VDD row lies 1.62 um below and a VSS row 1.62 um above the
middle of the slices' pins, because the top's drop analysis draws a slice's current at the
middle of each pin. A stack onto a slice keeps four rows of cuts and blocks about 12% of the M6
tracks and 13% of the M7 tracks over a slice.

The bumps stand at a pitch of 43.2 um (a third of the slice pitch) in 25 rows of 7, with VDD
and VSS alternating. Each 20 um pad feeds every crossing of the M8 and M9 straps of its net
under it. With 46.5 mW a slice and about 50 mW of the top's own cells at TT, the estimated
static drop in the top is 0.94% on VDD and 0.99% on VSS, against the top's 1.2%. This is an
estimate on the floorplan. The sign-off run on the routed top gives the figure.

When you change the grid or the slices' placement, run ``scripts/power_sources.py top`` and
``scripts/power_sources.py slice`` again. They write the bump points of the top and the feed
points of the slice into the sign-off configurations.

Budgets
-------

Slice ports
~~~~~~~~~~~

Each 1,000 ps cycle across the slice boundary is split into 30 ps of uncertainty, 100 ps of
skew between the levels, 60 ps of on-chip variation (5% of about 600 ps of clock path that the
two ends do not share), 610 ps for the top and 200 ps for the slice. The slice constraints
therefore give each input 770 ps of input delay and each output 770 ps of output delay against
the slice clock: the top's 610 ps plus the 160 ps set aside for skew and variation. The same
numbers hold in all eight placed contexts, since the slices are identical and the top's
distance to each is held within its 610 ps by the spine.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay from the ``clk`` pin to any flop or macro clock pin is at most 595 ps at SS
with late derates. It is planned as 320 ps in the top to the slice clock pins and 220 ps inside
the slice, 540 ps, leaving 55 ps for the late derate (5% of 540 ps is 27 ps) and for error. The
top's own flops are balanced to the slices' flops, and skew across both levels is at most 100 ps.

IR drop
~~~~~~~

The static drop per rail is at most 2% of 0.7 V (14 mV) over both levels, shared as 0.8% in the
slice and 1.2% in the top. The slice's drop is analysed with its sources at the points where the
top's grid feeds its M5 straps, so that the two shares add up to what the assembled design sees.
Each macro is counted at 3 mW.

Sizes
-----

The plan estimated 26,000 cells for a slice and 16,000 for the top's own logic, 224,000 in all.
The first synthesis gave 66,378 cells for a slice (68,533 after placement) and about 13,200 for
the top, so the design holds about 560,000 cells and 64 macros. The slice is 2.6 times its
estimate for three reasons, all of which serve the function:

- Each property unit takes about 13,400 cells: eight watchdog entries of about 600 cells each
  (stored fairness, overdue bit, order bits and compare), 384 pending, queued and live flops
  with their 128-way update, and 267 stage-5 flops of one-hot tags.
- The eight report queues of four records take about 6,700 cells and 2,200 flops.
- ASAP7 maps the logic into small cells: a slice has 11,140 flops, about one cell in six.

The locked ceiling of 52,000 cells a slice allows 78,000 at synthesis. The outline follows the
count: 9,680 um2 of standard cells, 94 um2 of taps and 4,598 um2 of macros at 54% give 26,700
um2, rounded to a core of 233.28 x 114.48 um (2.04:1) on the row and track grid.

RTL freeze
----------

The RTL is frozen at commit 1bf23ce, the last change to ``rtl/``, with line and branch
coverage at 100% in ``signoff run --only coverage``, which CI runs. A later RTL change needs a
reason from a report, a review finding or a failing test, and the run record that gives it.
The register-file read paths and the clock balance of the top are closed in the flow's hooks,
not in the RTL.
