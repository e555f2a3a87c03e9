Flat timing across both levels, placed databases
================================================

The project's own scripts for the targets that sign-off does not judge were first run on the
placed databases of both levels (``3_place.odb``), because neither level has a routed database
or a sign-off run yet. ``make flat-views FLAT_STAGE=3_place`` wrote each level's netlist and its
parasitics, estimated from the placement, into ``build/scripts/views``. Clocks are kept ideal,
since neither database has a clock tree, so every figure here leaves out insertion delay, skew
and on-chip variation on the clock paths. The slice constraints count from the mean clock
arrival, which is 0 with ideal clocks.

.. code-block:: text

   make flat-views FLAT_STAGE=3_place
   make flat-timing FLAT_SLICE=build/scripts/views/lvc_slice FLAT_TOP=build/scripts/views/lvc_top \
     FLAT_OPTIONS=--ideal-clocks
   make clock-insertion FLAT_SLICE=build/scripts/views/lvc_slice FLAT_TOP=build/scripts/views/lvc_top
   make targets-report TARGETS_OPTIONS="--slice-odb build/flow/lvc_slice/results/3_place.odb \
     --top-odb build/flow/lvc_top/results/3_place.odb --bench-report build/signoff/rtl_bench/report.json"

Flat timing
-----------

Each mode and corner is one sta session of about five minutes with two threads (587,595 cells
and 64 macros). Every driver was annotated. Each boundary path is split at the slice port: the
top's part runs from the launching register to the port, and the slice's part from the port to
the capturing register plus its setup time, counted from the slice's mean clock arrival. For an
output the parts are taken the other way round.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top part, worst (ps)
     - Slice part, worst (ps)
     - Boundary slack, worst (ps)
   * - func
     - SS
     - -545.5
     - 12.5
     - 990.4
     - 198.3
     - -94.9
   * - func
     - FF
     - -119.6
     - -0.5
     - 686.2
     - 110.4
     - 240.1
   * - bist
     - SS
     - -545.5
     - 12.5
     - 990.4
     - 198.3
     - -94.9
   * - bist
     - FF
     - -169.6
     - -9.6
     - 686.2
     - 110.4
     - 240.1
   * - shift
     - SS
     - 427.8
     - 12.5
     - 990.4
     - 198.3
     - 8,905.1
   * - shift
     - FF
     - 637.6
     - -9.6
     - 686.2
     - 110.4
     - 9,240.1

At SS in func, 278 of the 5,256 boundary paths exceed the top's 610 ps and none exceeds the
slice's 200 ps. The least hold slack through any interface is 101.9 ps at SS and 46.6 ps at FF,
with ideal clocks:

.. code-block:: text

   bcast_   3848 pins, top at most  703.2 ps (g_slice[7].u_slice/bcast_vector[11]), slice at most 187.2 ps
   bist_     112 pins, top at most  727.8 ps (g_slice[7].u_slice/bist_value),      slice at most 136.9 ps
   cfg_      600 pins, top at most  990.4 ps (g_slice[7].u_slice/cfg_wdata[16]),   slice at most 143.8 ps
   evt_      128 pins, top at most  784.3 ps (g_slice[7].u_slice/evt_violation[1]), slice at most 176.5 ps
   rpt_      568 pins, top at most  865.0 ps (g_slice[0].u_slice/rpt_valid),       slice at most 198.3 ps
   FAIL 278 boundary paths over the top's 610 ps, worst 990.4 ps from
        u_reg_bridge/cfg_wdata[16]$_DFFE_PP_/QN through g_slice[7].u_slice/cfg_wdata[16]

The worst top parts all run the height of the die: the configuration bus from the register
bridge in the south strip to slice 7 at the north end, the BIST operation from the controller,
and the events and reports from the far slices to the counters and the merge. The placed top
has not been repaired for these wires yet, so they are the top's work at the clock tree and
after routing, where the spine and the optional repeater stage of the specification apply. The
slice's part is within its 200 ps on every interface with little room on the reports (198.3 ps on
``rpt_record[59]``). The setup misses outside the boundary are the top's scan outputs in func and
bist, which the constraints still give 30% of the cycle. In every slice 64 ``bcast_vector`` bits
(bit 7 of each byte) have no load, because tags are 7 bits wide, and they are not judged.

Routed slice under the placed top
---------------------------------

Once the slice was routed (``5_route.odb``), its views were written again with parasitics
extracted by OpenRCX from the platform's rules (without the via resistances that sign-off adds)
and timed under the top's newer placement, still with ideal clocks, in func at SS:

.. code-block:: text

   setup worst -94.7 ps, hold worst 13.2 ps
   bcast_   3848 pins, top at most 590.5 ps (g_slice[7].u_slice/bcast_pred[0]),   slice at most 220.5 ps (g_slice[7].u_slice/bcast_vector[107])
   bist_     112 pins, top at most 618.1 ps (g_slice[7].u_slice/bist_addr[1]),    slice at most 208.2 ps (g_slice[0].u_slice/bist_checker)
   cfg_      600 pins, top at most 696.3 ps (g_slice[7].u_slice/cfg_rvalid),     slice at most 209.3 ps (g_slice[7].u_slice/cfg_wdata[29])
   evt_      128 pins, top at most 903.9 ps (g_slice[7].u_slice/evt_violation[3]), slice at most 180.3 ps
   rpt_      568 pins, top at most 905.4 ps (g_slice[7].u_slice/rpt_valid),      slice at most 202.1 ps (g_slice[4].u_slice/rpt_record[59])
   FAIL 54 boundary paths over the top's 610 ps, worst 905.4 ps from g_slice[7].u_slice/u_output/rpt_valid$_SDFF_PP0_/QN
   FAIL 40 boundary paths over the slice's 200 ps, worst 220.5 ps through g_slice[7].u_slice/bcast_vector[107]

With routed wires the slice's own part exceeds its 200 ps on 40 input paths by up to 20.5 ps:
13 ``bcast_``, 12 ``cfg_wdata``, 6 ``cfg_addr``, 8 ``bist_`` and one ``rpt_record`` path. Each is a
port buffer and the wire to an input register that is placed away from the west edge (for example
``g_vector[1].vector_q[43]``), so the input registers need to stand closer to their pins. The
top's part improved on the broadcast, which is now within 610 ps, and is still over on the
events and reports from slice 7, 904 to 905 ps to the merge and the counters. The first session
failed on 2,248 unannotated drivers: they are the 281 dummy clock loads of each slice, which
drive nothing, so the session now counts only drivers that have loads.

Routed slice under the top's clock tree
---------------------------------------

The top's clock tree stage finished at last (``4_cts.odb``, with wires still estimated from the
placement), so both levels were timed flat with propagated clocks, each of the SS sessions in
about 16 minutes and 11.6 GB:

.. code-block:: text

   make flat-views FLAT_STAGE=5_route FLAT_TOP_STAGE=4_cts   (into build/scripts/views_mixed)
   python3 scripts/flat.py insertion --slice build/scripts/views_mixed/lvc_slice --top build/scripts/views_mixed/lvc_top
   python3 scripts/flat.py timing --slice build/scripts/views_mixed/lvc_slice --top build/scripts/views_mixed/lvc_top

Clock insertion at SS with late derates, over 95,776 flop and macro clock pins:

.. code-block:: text

   clk tree: 9308 buffers and inverters, 1227 clock gates
   top   flop    6496 sinks, late arrival  628.1 to  667.8 ps, mean  645.9 ps
   slice flop   89152 sinks, late arrival  548.7 to  611.6 ps, mean  580.9 ps
   slice macro    128 sinks, late arrival  546.3 to  581.5 ps, mean  559.2 ps
   FAIL insertion delay 667.8 ps over 595 ps at u_event_counters/u_not_checked/value[1]$_SDFF_PP0_/CLK
   FAIL skew 121.5 ps over 100 ps, g_slice[2].u_slice/u_unit0_tag_mem/u_sram/u_macro/clk1 to
        u_event_counters/u_not_checked/value[1]$_SDFF_PP0_/CLK

The top's tree ends 65 ps after the slices' flops on average, and every top flop is over the
595 ps limit. The slices' own flops reach 611.6 ps, also over it, and their macros are clocked
about 20 ps ahead of their flops. The top's tree must come down by about 75 ps and be balanced
to the slices' flops, and the slices' own tree by about 20 ps.

Flat timing in every mode at SS and FF (overall slack with pessimism removal, the boundary
split without it):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top part, worst (ps)
     - Slice part, worst (ps)
     - Over 610 / over 200
   * - func
     - SS
     - -108.9
     - -52.2
     - 852.7
     - 257.2
     - 56 / 1,967
   * - bist
     - SS
     - -108.9
     - -52.2
     - 852.7
     - 257.2
     - 56 / 1,966
   * - shift
     - SS
     - 364.0
     - -52.2
     - 852.7
     - 257.2
     - 56 / 1,967
   * - func
     - FF
     - 90.8
     - -59.9
     - 719.3
     - 143.9
     - 3 / 0
   * - bist
     - FF
     - 90.8
     - -59.9
     - 719.3
     - 143.9
     - 3 / 0
   * - shift
     - FF
     - 550.2
     - -59.9
     - 719.3
     - 143.9
     - 3 / 0

.. code-block:: text

   boundary g_slice[0].u_slice/bcast_vector[107] input top 454.0 slice 257.2 clock 105.9 rest -30.0 slack 153.0
   boundary g_slice[7].u_slice/rpt_valid output top 852.7 slice 204.6 clock -29.4 rest -30.0 slack -57.9
   cfg_      600 pins, hold slack at least  -50.5 ps (g_slice[3].u_slice/cfg_rdata[0])
   evt_      128 pins, hold slack at least  -42.4 ps (g_slice[2].u_slice/evt_trigger[3])
   rpt_      568 pins, hold slack at least  -56.9 ps (g_slice[2].u_slice/rpt_record[13])

With the trees in, the slice's part grows by the early clock of its input registers: the register
behind ``bcast_vector[107]`` is clocked 37 ps before the slice's mean, which takes its part from
220.5 to 257.2 ps. Altogether 1,967 paths now exceed 200 ps: 1,599 inputs, 1,309 of them on
``bcast_vector``, and 368 outputs, 340 of them on ``rpt_record``. The top's registers that launch
into the slices are clocked up to 127 ps after the slices' mean, which uses up most of the 160 ps
that the budgets leave for skew and variation. The outputs fail hold by up to 57 ps at SS and 62 ps
at FF (412 endpoints fail hold at FF), because the top's capturing registers are clocked later than
the slices' output registers and the top has had no hold repair yet. The top's part is over 610 ps
on the events and reports of slice 7 (852.7 ps to the merge). All three need the top's tree
balanced to the slices, and the slice's port registers moved to their pins or clocked nearer the
mean.

Rebuilt slice under the top's second clock tree
-----------------------------------------------

The slice was rebuilt from synthesis, which now keeps the RTL's register array names, and taken
to ``6_final``. The top's clock tree was built a second time, balanced to the slices, and its
global route had not finished, so the top is still timed at ``4_cts`` with wires estimated from
its placement. The slice's views were extracted by OpenRCX from its final database:

.. code-block:: text

   python3 scripts/flat.py views --stage 6_final --top-stage 4_cts --views build/scripts/views_final_cts
   python3 scripts/flat.py insertion --slice build/scripts/views_final_cts/lvc_slice --top build/scripts/views_final_cts/lvc_top
   python3 scripts/flat.py timing --slice build/scripts/views_final_cts/lvc_slice --top build/scripts/views_final_cts/lvc_top --corners SS

Clock insertion now passes, in a session of 7 minutes:

.. code-block:: text

   clk tree: 9191 buffers and inverters, 1227 clock gates
   top   flop    6496 sinks, late arrival  518.1 to  555.8 ps, mean  538.4 ps
   slice flop   89152 sinks, late arrival  517.0 to  565.9 ps, mean  537.8 ps
   slice macro    128 sinks, late arrival  509.5 to  533.9 ps, mean  518.8 ps
   longest 565.9 ps at g_slice[0].u_slice/u_unit2/queued[89]$_DFF_P_/CLK
   shortest 509.5 ps at g_slice[6].u_slice/u_unit0_tag_mem/u_sram/u_macro/clk1
   insertion delay 565.9 ps (at most 595), skew 56.4 ps (at most 100) over 95776 sinks
   clock_insertion: PASS

.. list-table::
   :header-rows: 1

   * - Figure at SS, late derates
     - First tree, routed slice
     - Second tree, rebuilt final slice
   * - Top flops, mean (ps)
     - 645.9
     - 538.4
   * - Slice flops, mean (ps)
     - 580.9
     - 537.8
   * - Slice macros, mean (ps)
     - 559.2
     - 518.8
   * - Insertion delay (ps, limit 595)
     - 667.8
     - 565.9
   * - Skew (ps, limit 100)
     - 121.5
     - 56.4

The top's flops are now clocked within 1 ps of the slices' flops on average. The macros are
still clocked about 19 ps ahead of the flops. These figures leave out the top's routed clock
wires, so they must be taken again on the routed top.

Flat timing in func, with the slices' mean clock arrival at 500.3 to 508.5 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top part, worst (ps)
     - Slice part, worst (ps)
     - Over 610 / over 200
     - Boundary slack, worst (ps)
   * - func
     - SS
     - -149.8
     - 4.9
     - 743.8
     - 257.6
     - 65 / 1,039
     - -33.5
   * - func
     - FF
     - 102.2
     - -12.5 (18 endpoints)
     - 454.4
     - 137.8
     - 0 / 0
     - 346.8

.. code-block:: text

   bcast_   3848 pins, top at most  743.8 ps (g_slice[7].u_slice/bcast_vector[25]), slice at most  224.2 ps (g_slice[0].u_slice/bcast_vector[365])
   bist_     112 pins, top at most  546.1 ps (g_slice[0].u_slice/bist_select), slice at most  216.0 ps (g_slice[0].u_slice/bist_write)
   cfg_      600 pins, top at most  653.6 ps (g_slice[7].u_slice/cfg_wdata[5]), slice at most  241.5 ps (g_slice[3].u_slice/cfg_rvalid)
   evt_      128 pins, top at most  597.9 ps (g_slice[7].u_slice/evt_violation[3]), slice at most  196.3 ps (g_slice[4].u_slice/evt_discharge[2])
   rpt_      568 pins, top at most  581.0 ps (g_slice[0].u_slice/rpt_valid), slice at most  257.6 ps (g_slice[6].u_slice/rpt_record[48])
   FAIL 65 boundary paths over the top's 610 ps, worst 743.8 ps from u_probe_stage/g_group[0].group_vector[25]$_DFF_P_/QN through g_slice[7].u_slice/bcast_vector[25]
   FAIL 1039 boundary paths over the slice's 200 ps, worst 257.6 ps through g_slice[6].u_slice/rpt_record[48] to u_report_merge/g_buffer[6].g_slot[3].record[48]$_DFF_P_/D

With the trees balanced, the events and reports are within the top's 610 ps (852.7 ps before),
and the boundary hold at SS holds on every interface (26.0 ps at least, on ``rpt_record[13]``).
The top's part is over 610 ps on 50 broadcast paths and 15 configuration paths, all into slices
6 and 7 at the north end, up to 743.8 ps from the probe stage to ``bcast_vector[25]`` of slice 7.
The slice's part is over 200 ps on 1,039 paths: 710 ``bcast_vector``, 37 ``bcast_pred``, 12
``bist_``, 32 ``cfg_`` and 248 ``rpt_record`` outputs. At FF, 44 boundary pins fail hold by up to
14.9 ps without pessimism removal, on ``evt_violation`` and ``bcast_vector[107]`` of slice 3.
The worst setup path at SS is not a boundary path: it runs from ``scan_in[225]`` into the scan
input of ``g_slice[7].u_slice/u_regs/answer_data[28]`` in func, where the constraints still time
the scan inputs, and the top's own path from ``u_reg_bridge/access_addr[3]`` to
``u_reg_file/clear_stop`` misses by 130.3 ps before its routing.

The first bist and shift sessions at SS did not finish. The bist session was ended by the
kernel's out-of-memory killer at 11.3 GB while the slice's sign-off run shared the machine, since
a flat session is the first it ends. The shift session stopped on a Tcl error, because the timer
reads its script as it runs and ``scripts/flat_timing.tcl`` was changed during the session (its
path report now comes before the boundary split, so that the worst paths keep pessimism removal).

Every mode at SS was then timed again with the slice's parasitics from its own sign-off run
(``--slice build/signoff/lvc_slice``), each session in 11 to 14 minutes. The figures agree with
those of the OpenRCX views to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Top part, worst (ps)
     - Slice part, worst (ps)
     - Over 610 / over 200
   * - func
     - SS
     - -149.8
     - 4.9
     - 743.8
     - 257.6
     - 65 / 1,039
   * - bist
     - SS
     - -149.8
     - 4.9
     - 743.8
     - 257.6
     - 65 / 1,039
   * - shift
     - SS
     - 36.7
     - 4.9
     - 743.8
     - 257.6
     - 65 / 1,039

The targets report on the slice's sign-off layout and the top's second clock tree
(``--slice-odb build/signoff/lvc_slice/layout/final.odb --top-odb
build/flow/lvc_top/results/4_cts.odb``) gives:

.. code-block:: text

   FAIL slice utilization 56.2% (15015 of 26706 um2; target 54 +/- 2)
   ok   lvc_slice SLVT 16102 of 75123 cells, 21.4% (at most 35%)
   ok   lvc_top SLVT 5641 of 44000 cells, 12.8% (at most 35%)
   ok   whole design SLVT 134457 of 644984 cells, 20.8% (at most 35%)
   ok   slice VDD sources at the top's feed points: 270 of 270 within 1.0 um of one, 270 of 270 feed points covered
   ok   lvc_top.toml power.sources.VDD gives 8 points on ['M9'] (bumps on M9)
   FAIL cannot run: top sign-off: /work/main/build/signoff/lvc_top/report.json is missing

The seven channels are 10.8 um and the bench figures pass. The slice's sign-off run gives a
static drop of 1.00% against its share of 0.8%, which the report does not judge until the top's
sign-off run exists. Flat timing at FF on the slice's sign-off parasitics was started and
stopped unfinished, and nothing was timed on a routed top, because the top's global route
failed on congestion (GRT-0116) and no ``5_route`` exists.

Clock insertion on placed databases
-----------------------------------

The check could not run on the placed databases, because neither has a clock tree. The session
refuses propagated clocks without one:

.. code-block:: text

   flat_session: clk reaches 95776 sinks through 0 buffers and 1227 gates
   clock_insertion: FAIL (cannot run: ... clk has no tree; time a layout before its clock tree with ideal clocks)

Before the top's clock tree stage finished (its first ``4_1_cts`` stopped with DPL-0036), the
script was exercised on a stand-in: the routed slices under the placed top,
with the top's two unbuffered clock nets (``clk`` with 2,026 loads and ``snap_clk`` with 241)
left without parasitics. An earlier attempt that kept them ran for more than 30 minutes in the
constraints without finishing. The stand-in's figures show the slices' own trees, not the
design's:

.. code-block:: text

   clk tree: 7792 buffers and inverters, 1227 clock gates
   top   flop    6496 sinks, late arrival 1819.5 to 2962.1 ps, mean 2377.0 ps
   slice flop   89152 sinks, late arrival 2182.9 to 2227.9 ps, mean 2207.9 ps
   slice macro    128 sinks, late arrival 2180.7 to 2197.8 ps, mean 2186.2 ps
   FAIL insertion delay 2962.1 ps over 595 ps at u_report_merge/g_buffer[2].g_slot[1].record[65]$_DFF_P_/CLK

The 2 ns come from the port's BUFx4 driving the unbuffered top net. The eight routed slices
agree within 45 ps at their flops, and their macros' clock pins arrive about 20 ps ahead of the
flops. A session of this stand-in with pessimism removal on grew past 27 GB and was ended by the
kernel's out-of-memory killer, so clock insertion now times with pessimism removal off (clock
arrivals do not depend on it) and took 7.5 GB in 7 minutes. Flat timing keeps it on, and its
session passed 16 GB within 8 minutes on the same stand-in before it was stopped to leave
memory to the flows running beside it. Each session now runs under a memory cap (24 GB unless
``--memory-gb`` says otherwise) and is the first that the kernel ends.

Targets report
--------------

.. code-block:: text

   ok   slice utilization 54.0% (14413 of 26706 um2; target 54 +/- 2)
   ok   channel g_slice[0].u_slice to g_slice[1].u_slice 10.800 um (at most 12), and the six others alike
   ok   lvc_slice SLVT 14367 of 69545 cells, 20.7% (at most 35%)
   ok   lvc_top SLVT 3912 of 31235 cells, 12.5% (at most 35%)
   ok   whole design SLVT 118848 of 587595 cells, 20.2% (at most 35%)
   ok   top feeds VDD at 270 points on each slice's M5 (1 pattern over the slices)
   FAIL lvc_slice.toml power.sources.VDD gives 0 points
   FAIL lvc_top.toml power.sources.VDD gives 0 points on no layer (bumps on M9)
   FAIL cannot run: slice sign-off: build/signoff/lvc_slice/report.json is missing
   ok   bench_alloc_per_cycle 32 (at least 32)
   ok   bench_retire_per_cycle 32 (at least 32)
   ok   bench_max_stop_latency_cycles 8 (at most 10)

VSS gives the same lines as VDD. On the routed slice and the top's clock-tree database the
report gives the same results, except:

.. code-block:: text

   FAIL slice utilization 56.5% (15080 of 26706 um2; target 54 +/- 2)
   ok   lvc_slice SLVT 15288 of 76017 cells, 20.1% (at most 35%)
   ok   lvc_top SLVT 4557 of 41227 cells, 11.1% (at most 35%)
   ok   whole design SLVT 126861 of 649363 cells, 19.5% (at most 35%)

The slice's clock tree and timing repair added 2.5 points of utilization to the 54.0% of its
placement, so the routed slice misses the floorplan's target by 0.5 points. The slice's IR analysis has no sources yet, so it would be fed
over its whole M5 straps, which the design review showed to hide the drop between the top's
feeds. The top has no bump sources on M9. Neither level has a static drop figure yet.

Bad inputs
----------

``tests/cases/flat_bad_test.sh`` failed flat timing as intended on the placed views: a missing
top view stopped it, and ``flat_bad_delay.tcl``, which sets the broadcast wire to 700 ps and the
output buffer to 300 ps, raised the top part of slice 0's ``bcast_valid`` from 459.7 to
1,145.5 ps and the slice part of slice 5's ``evt_trigger[0]`` from 170.6 to 434.3 ps, both
reported over budget. ``tests/cases/targets_bad_test.sh`` failed the report on
stray slice sources, top sources on M8, a slice drop of 0.9% and the bench figures 31.5 and 12.
``tests/cases/insertion_bad_test.sh`` failed clock insertion on the stand-in as intended: the
1 ns clock wire set by ``insertion_bad_delay.tcl`` made ``g_slice[3].u_slice/rst$_DFF_P_/CLK``
the latest sink at 3,255.8 ps, and both the insertion delay and the skew named it.

Not checked
-----------

Every figure above has the top's wires estimated from its placement, and the slice's parasitics
come from an extraction without the via resistances that sign-off adds. Flat timing and clock
insertion on both levels' sign-off runs, and the IR split, wait for the top's routing and the
sign-off runs of both levels. The slice's sources for its IR analysis and the top's bump sources
are not yet given in the configurations.
