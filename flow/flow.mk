# Physical design targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 4
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin. Scan flops come only from the scan replacement and clock
# gates only from the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS on a level with its build folders under build/flow. SIGNOFF_MODE is taken out
# of the environment, because the constraints then give the flow's own mode with scan_en
# free.
# orfs LEVEL, TARGETS, ENVIRONMENT
define orfs
	mkdir -p $(FLOW_BUILD)/$(1)
	env -u SIGNOFF_MODE $(3) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) \
	  LOG_DIR=$(FLOW_BUILD)/$(1)/logs \
	  OBJECTS_DIR=$(FLOW_BUILD)/$(1)/objects \
	  REPORTS_DIR=$(FLOW_BUILD)/$(1)/reports \
	  RESULTS_DIR=$(FLOW_BUILD)/$(1)/results \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  $(2)
endef

# openroad_step LEVEL, SCRIPT, LOG, ENVIRONMENT
openroad_step = $(call orfs,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3),$(4))

.PHONY: slice-synth slice-outline slice-floorplan slice-place slice-report slice-views slice-check
.PHONY: slice-cts slice-grt slice-route slice-eco slice-rail-vias slice-rail-vias-bad slice-timing slice-timing2 slice-final slice-gds
.PHONY: top-synth top-floorplan top-place top-report top-check top-cts top-grt top-route top-eco top-timing top-timing-gate-bad top-timing-strip-bad top-vt top-timing2 top-vt2 top-split top-vt3 top-fix top-notch top-narrow top-narrow-bad top-fix2 top-trunk top-trunk-restore top-final
.PHONY: flow-clean-slice flow-clean-top

# Slice
slice-synth:
	$(call orfs,lvc_slice,synth)
	$(call openroad_step,lvc_slice,scan_replace.tcl,1_3_scan_replace)
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/cells_by_module.py \
	  $(FLOW_BUILD)/lvc_slice/reports/synth_stat.txt | tee $(FLOW_BUILD)/lvc_slice/reports/cells_by_module.txt

slice-outline: slice-synth
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/size_outline.py $(FLOW_BUILD)/lvc_slice/reports/synth_stat.txt

slice-floorplan: slice-synth
	$(call orfs,lvc_slice,floorplan)

slice-place: slice-floorplan
	$(call orfs,lvc_slice,place)

slice-report: slice-place
	$(call openroad_step,lvc_slice,report_place.tcl,report_3_3_place_gp,LVC_STAGE=3_3_place_gp)
	$(call openroad_step,lvc_slice,report_place.tcl,report_3_place,LVC_STAGE=3_place)
	$(call openroad_step,lvc_slice,report_place.tcl,report_3_place_func,LVC_STAGE=3_place LVC_MODE=func)

# Write each corner's view in a session of its own, from the stage named by
# LVC_VIEW_SOURCE: the final database for the release, the placed one in CI, which stops
# at placement
LVC_VIEW_SOURCE ?= 6_final
export LVC_VIEW_SOURCE
ci: export LVC_VIEW_SOURCE = 3_place

slice-views: | $(FLOW_BUILD)/lvc_slice/results/$(LVC_VIEW_SOURCE).odb
	$(call openroad_step,lvc_slice,write_views.tcl,write_views_SS,LVC_VIEW_CORNER=SS)
	$(call openroad_step,lvc_slice,write_views.tcl,write_views_TT,LVC_VIEW_CORNER=TT)
	$(call openroad_step,lvc_slice,write_views.tcl,write_views_FF,LVC_VIEW_CORNER=FF)

slice-check: slice-place
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py lvc_slice

# Slice back end. Each stage starts from the database that the stage before it saved,
# and builds that one first only when it is missing, so a changed stage is rerun alone.
SLICE_RESULTS = $(FLOW_BUILD)/lvc_slice/results
slice_report = $(call openroad_step,lvc_slice,report_stage.tcl,report_$(1),LVC_STAGE=$(1))

$(SLICE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory slice-place

slice-cts: | $(SLICE_RESULTS)/3_place.odb
	$(call orfs,lvc_slice,do-cts)
	$(call slice_report,4_cts)

$(SLICE_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory slice-cts

slice-grt: | $(SLICE_RESULTS)/4_cts.odb
	$(call orfs,lvc_slice,do-5_1_grt)
	$(call slice_report,5_1_grt)

$(SLICE_RESULTS)/5_1_grt.odb:
	$(MAKE) --no-print-directory slice-grt

slice-route: | $(SLICE_RESULTS)/5_1_grt.odb
	$(call orfs,lvc_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call slice_report,5_route)

$(SLICE_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory slice-route

# Repair what routing left, by a script on the routed database
slice-eco: | $(SLICE_RESULTS)/5_route.odb
	$(call openroad_step,lvc_slice,eco.tcl,5_4_eco)
	$(call slice_report,5_4_eco)

$(SLICE_RESULTS)/5_4_eco.odb:
	$(MAKE) --no-print-directory slice-eco

# Via stacks from the M2 rails to the M5 straps at the crossings where the grid drew none
# (flow/scripts/rail_vias.tcl): 40 on the VSS rails along the upper edge of the memories'
# grid halo, where the slice's worst static drop was
slice-rail-vias: | $(SLICE_RESULTS)/5_4_eco.odb
	$(call openroad_step,lvc_slice,rail_vias.tcl,5_5_rail_vias,LVC_RAIL_VIA_SOURCE=5_4_eco LVC_RAIL_VIA_TARGET=5_5_rail_vias)
	cp $(SLICE_RESULTS)/5_4_eco.sdc $(SLICE_RESULTS)/5_5_rail_vias.sdc
	$(call slice_report,5_5_rail_vias)

$(SLICE_RESULTS)/5_5_rail_vias.odb:
	$(MAKE) --no-print-directory slice-rail-vias

# The stacks on a bad input (tests/cases/rail_vias_bad_test.sh): with 2 um of clearance
# every crossing is blocked, which must stop the stage
slice-rail-vias-bad: | $(SLICE_RESULTS)/5_4_eco.odb
	$(call openroad_step,lvc_slice,rail_vias.tcl,5_5_rail_vias_bad,LVC_RAIL_VIA_SOURCE=5_4_eco LVC_RAIL_VIA_TARGET=5_5_rail_vias_bad LVC_RAIL_VIA_CLEARANCE=2)

# The memory's stand-in layout (its outline and M4 pin shapes), merged into the slice's GDS
# so that the grid's via arrays land on the stripes that they connect to
RAM_LAYOUT = $(FLOW_BUILD)/lvc_slice/ram_128x64_1r1w.gds
$(RAM_LAYOUT): $(FLOW_ROOT)/flow/macros/ram_layout.py $(FLOW_ROOT)/flow/macros/ram_gen.py $(FLOW_ROOT)/views/ram_128x64_1r1w.lef
	$(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/flow/macros/ram_layout.py $@ --lef $(FLOW_ROOT)/views/ram_128x64_1r1w.lef

# Repair the slew misses that the routed wires leave, by the timing ECO on the rail vias'
# database: the threshold-voltage ECO cannot mend a long net's slew. It adds delay cells
# where hold is short and setup has room (see the slice's settings).
slice-timing: | $(SLICE_RESULTS)/5_5_rail_vias.odb
	$(call openroad_step,lvc_slice,timing_eco.tcl,5_6_timing,LVC_TIMING_ECO_SOURCE=5_5_rail_vias LVC_TIMING_ECO_TARGET=5_6_timing)
	$(call slice_report,5_6_timing)

$(SLICE_RESULTS)/5_6_timing.odb:
	$(MAKE) --no-print-directory slice-timing

# The timing ECO again, on the first one's database, for the broadcast vector registers still
# short of hold: their buffers are already of the slowest flavour and their setup slack
# (38 to 48 ps) is under the 30 ps of room plus a delay cell's 25 ps that the first pass
# asks, so this pass asks 15 ps of room. No slew repair; setup repair only where slack is
# below zero, the clock gate enable of bcast_valid (run record "Repairs", section "Slice
# timing ECO").
slice-timing2: | $(SLICE_RESULTS)/5_6_timing.odb
	$(call openroad_step,lvc_slice,timing_eco.tcl,5_7_timing,LVC_TIMING_ECO_SOURCE=5_6_timing LVC_TIMING_ECO_TARGET=5_7_timing LVC_ECO_REPAIR_DESIGN=0 LVC_ECO_REPAIR_SETUP=1 LVC_ECO_SETUP_MARGIN=0 LVC_HOLD_SETUP_ROOM=15)
	$(call slice_report,5_7_timing)

$(SLICE_RESULTS)/5_7_timing.odb:
	$(MAKE) --no-print-directory slice-timing2

# Finish from the second timing ECO's database, which the flow's final report and GDS merge
# read as 6_1_fill
SLICE_FINAL_SOURCE ?= 5_7_timing
slice-final: $(RAM_LAYOUT) | $(SLICE_RESULTS)/$(SLICE_FINAL_SOURCE).odb
	cp $(SLICE_RESULTS)/$(SLICE_FINAL_SOURCE).odb $(SLICE_RESULTS)/6_1_fill.odb
	cp $(SLICE_RESULTS)/$(SLICE_FINAL_SOURCE).sdc $(SLICE_RESULTS)/6_1_fill.sdc
	$(call orfs,lvc_slice,do-6_final.sdc do-6_report do-gds)
	$(call openroad_step,lvc_slice,report_stage.tcl,report_6_final,LVC_STAGE=6_final LVC_IMAGE=600)

slice-gds: slice-final

$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory slice-final

flow-clean-slice:
	rm -rf $(FLOW_BUILD)/lvc_slice

# Top, on the slice views that slice-views last wrote
SLICE_VIEW_FILES = $(addprefix $(FLOW_BUILD)/lvc_slice/views/lvc_slice,.lef _SS.lib _TT.lib _FF.lib)

$(SLICE_VIEW_FILES):
	@echo "flow: slice view $@ is missing; run make slice-views first" >&2
	@false

top-synth: $(SLICE_VIEW_FILES)
	$(call orfs,lvc_top,synth)
	$(call openroad_step,lvc_top,scan_replace.tcl,1_3_scan_replace)
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/scripts/cells_by_module.py \
	  $(FLOW_BUILD)/lvc_top/reports/synth_stat.txt | tee $(FLOW_BUILD)/lvc_top/reports/cells_by_module.txt

top-floorplan: top-synth
	$(call orfs,lvc_top,floorplan)

top-place: top-floorplan
	$(call orfs,lvc_top,place)

top-report: top-place
	$(call openroad_step,lvc_top,report_place.tcl,report_3_3_place_gp,LVC_STAGE=3_3_place_gp)
	$(call openroad_step,lvc_top,report_place.tcl,report_3_place,LVC_STAGE=3_place)
	$(call openroad_step,lvc_top,report_place.tcl,report_3_place_func,LVC_STAGE=3_place LVC_MODE=func)

top-check: top-place
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py lvc_top

# Top back end, stage by stage like the slice's
TOP_RESULTS = $(FLOW_BUILD)/lvc_top/results
top_report = $(call openroad_step,lvc_top,report_stage.tcl,report_$(1),LVC_STAGE=$(1) $(2))

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory top-place

top-cts: | $(TOP_RESULTS)/3_place.odb
	$(call orfs,lvc_top,do-cts)
	$(call top_report,4_cts)

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory top-cts

top-grt: | $(TOP_RESULTS)/4_cts.odb
	$(call orfs,lvc_top,run RUN_SCRIPT=$(FLOW_ROOT)/flow/lvc_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)
	$(call top_report,5_1_grt)

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) --no-print-directory top-grt

top-route: | $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,lvc_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call top_report,5_route)

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-route

# Repair what routing left, by the slice's script on the routed database
top-eco: | $(TOP_RESULTS)/5_route.odb
	$(call openroad_step,lvc_top,eco.tcl,5_4_eco)
	$(call top_report,5_4_eco)

$(TOP_RESULTS)/5_4_eco.odb:
	$(MAKE) --no-print-directory top-eco

# Timing ECO on the routed database: port buffers, slew and setup repair, delay cells at
# the register pins short of hold; the changed nets routed incrementally, with each
# layer's resistance in the cost of the worst nets (run record "Top timing ECO with
# resistance-aware incremental routing")
top-timing: | $(TOP_RESULTS)/5_4_eco.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_5_timing)
	$(call top_report,5_5_timing)

$(TOP_RESULTS)/5_5_timing.odb:
	$(MAKE) --no-print-directory top-timing

# The timing ECO's setup guard on a bad input (tests/cases/timing_eco_gate_bad_test.sh): an
# allowance that no edit meets, and a stage name of its own
top-timing-gate-bad: | $(TOP_RESULTS)/5_4_eco.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_5_gate_bad,LVC_TIMING_ECO_TARGET=5_5_gate_bad LVC_ECO_GRT_SETUP_LOSS=-1000)

# The timing ECO's check of the nets that it is told to route again, on a bad input
# (tests/cases/timing_eco_strip_bad_test.sh): a name that is not in the block
top-timing-strip-bad: | $(TOP_RESULTS)/5_4_eco.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_5_strip_bad,LVC_TIMING_ECO_TARGET=5_5_strip_bad LVC_ECO_STRIP_NETS='net27457 lvc_no_such_net')

# The threshold-voltage ECO again, on the timing ECO's routed database: the timing ECO's
# detailed route drew some long nets again with more capacitance (run record "Top timing
# ECO with resistance-aware incremental routing"), and only faster flavours on the paths
# short of setup mend that without new wires
top-vt: | $(TOP_RESULTS)/5_5_timing.odb
	$(call openroad_step,lvc_top,eco.tcl,5_6_vt,LVC_ECO_SOURCE=5_5_timing LVC_ECO_TARGET=5_6_vt)
	$(call top_report,5_6_vt)

$(TOP_RESULTS)/5_6_vt.odb:
	$(MAKE) --no-print-directory top-vt

# The timing ECO again, on the threshold-voltage ECO's database: it reads the constraints
# after the wires, so that the probe inputs' hold misses that sign-off finds are seen, and
# it routes again the signal nets drawn too near the clock trunk, with the trunk kept and
# given to the router at its width (flow/scripts/trunk_shapes.tcl)
top-timing2: | $(TOP_RESULTS)/5_6_vt.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_7_timing,LVC_TIMING_ECO_SOURCE=5_6_vt LVC_TIMING_ECO_TARGET=5_7_timing)
	$(call top_report,5_7_timing)

$(TOP_RESULTS)/5_7_timing.odb:
	$(MAKE) --no-print-directory top-timing2

top-vt2: | $(TOP_RESULTS)/5_7_timing.odb
	$(call openroad_step,lvc_top,eco.tcl,5_8_vt,LVC_ECO_SOURCE=5_7_timing LVC_ECO_TARGET=5_8_vt)
	$(call top_report,5_8_vt)

$(TOP_RESULTS)/5_8_vt.odb:
	$(MAKE) --no-print-directory top-vt2

# The timing ECO a third time, with the slew split (flow/scripts/slew_split.tcl): a buffer
# for the far loads of each net with a load over 280 ps at SS, the wide rule on the nets
# across a slice, and delay cells where hold is short; no slew or setup repair on
# estimated wires this time, since the split works on the extracted ones
top-split: | $(TOP_RESULTS)/5_8_vt.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_9_split,LVC_TIMING_ECO_SOURCE=5_8_vt LVC_TIMING_ECO_TARGET=5_9_split LVC_ECO_SLEW_SPLIT=1 LVC_ECO_REPAIR_DESIGN=0 LVC_ECO_REPAIR_SETUP=0)
	$(call top_report,5_9_split)

$(TOP_RESULTS)/5_9_split.odb:
	$(MAKE) --no-print-directory top-split

top-vt3: | $(TOP_RESULTS)/5_9_split.odb
	$(call openroad_step,lvc_top,eco.tcl,5_10_vt,LVC_ECO_SOURCE=5_9_split LVC_ECO_TARGET=5_10_vt)
	$(call top_report,5_10_vt)

$(TOP_RESULTS)/5_10_vt.odb:
	$(MAKE) --no-print-directory top-vt3

# The stages below, up to top-fix2, are out of the default chain. They mended the route
# that was signed off at commit 60607f1, and the nets and the jog that they name belong to
# that route alone; on another route they stop, or strip nets chosen for another layout.
#
# The timing ECO a fourth time, on the third threshold-voltage ECO's final, kept small: the
# slew split again but only for loads over the 320 ps limit, the nets at sign-off's routing
# markers on 5_10_vt routed again, delay cells only where hold is under 10 ps, and at most
# 16 router iterations on 10 threads. Nets beside the trunk's M6 and M7 wires are not
# stripped.
TOP_FIX_STRIP_NETS = net29043 u_reg_bridge/net32196 net27457 u_reg_bridge/net52467
top-fix: | $(TOP_RESULTS)/5_10_vt.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_11_fix,LVC_TIMING_ECO_SOURCE=5_10_vt LVC_TIMING_ECO_TARGET=5_11_fix LVC_ECO_SLEW_SPLIT=1 LVC_ECO_REPAIR_DESIGN=0 LVC_ECO_REPAIR_SETUP=0 LVC_ECO_TRUNK_REACH=0 LVC_HOLD_MARGIN=10 LVC_SPLIT_SLEW=320 LVC_DROUTE_END_ITER=16 LVC_ECO_STRIP_NETS='$(TOP_FIX_STRIP_NETS)')
	$(call top_report,5_11_fix)

$(TOP_RESULTS)/5_11_fix.odb:
	$(MAKE) --no-print-directory top-fix

# Same-net gaps under 72 nm between the wide pieces of a ruled net filled with metal of
# that net (flow/scripts/notch_fill.tcl), on the fourth timing ECO's route, which left one
# such gap in u_reg_bridge/net52467 as the route before it had; no cell or wire moves, so
# the constraints are copied. Out of the default chain: M6 and M7 allow rectangles only
# (LEF58_RECTONLY), and sign-off's routing check marked the filled step four times
# (Rect_Only/M6) where it had marked the gap once (record "Top: fourth timing ECO on the
# sign-off markers, and a notch fill").
top-notch: | $(TOP_RESULTS)/5_11_fix.odb
	$(call openroad_step,lvc_top,notch_fill.tcl,5_12_notch,LVC_NOTCH_SOURCE=5_11_fix LVC_NOTCH_TARGET=5_12_notch)
	cp $(TOP_RESULTS)/5_11_fix.sdc $(TOP_RESULTS)/5_12_notch.sdc

$(TOP_RESULTS)/5_12_notch.odb:
	$(MAKE) --no-print-directory top-notch

# Same-net gaps under 72 nm on M6 and M7 mended by drawing the shorter of the two pieces at
# the layer's width (flow/scripts/narrow_jog.tcl), on the fourth timing ECO's route: it
# narrows the 4.2 um M6 piece of u_reg_bridge/net52467 west of its jog. The script handles a
# piece drawn by one path of one segment and stops on any other shape. No cell moves, so the
# constraints are copied.
top-narrow: | $(TOP_RESULTS)/5_11_fix.odb
	$(call openroad_step,lvc_top,narrow_jog.tcl,5_12_narrow,LVC_NARROW_SOURCE=5_11_fix LVC_NARROW_TARGET=5_12_narrow)
	cp $(TOP_RESULTS)/5_11_fix.sdc $(TOP_RESULTS)/5_12_narrow.sdc
	$(call top_report,5_12_narrow)

$(TOP_RESULTS)/5_12_narrow.odb:
	$(MAKE) --no-print-directory top-narrow

# The narrowing on a bad input (tests/cases/narrow_jog_bad_test.sh): a gap limit of 200 nm,
# which no piece narrowed to the layer's width clears, must stop the stage
top-narrow-bad: | $(TOP_RESULTS)/5_11_fix.odb
	$(call openroad_step,lvc_top,narrow_jog.tcl,5_12_narrow_bad,LVC_NARROW_SOURCE=5_11_fix LVC_NARROW_TARGET=5_12_narrow_bad LVC_NARROW_GAP=0.2)

# The nets at the fourth timing ECO's remaining routing markers routed again, with the
# trunk given to the router with its patches (trunk_shapes.tcl). No cell is added or moved,
# and at most 10 router iterations run on 10 threads.
TOP_FIX2_STRIP_NETS = {bcast_vector\[40\]} net30794 u_reg_bridge/net30054 net25753 net34969 u_reg_file/net46038
top-fix2: | $(TOP_RESULTS)/5_12_narrow.odb
	$(call openroad_step,lvc_top,timing_eco.tcl,5_13_fix,LVC_TIMING_ECO_SOURCE=5_12_narrow LVC_TIMING_ECO_TARGET=5_13_fix LVC_ECO_SLEW_SPLIT=0 LVC_ECO_REPAIR_DESIGN=0 LVC_ECO_REPAIR_SETUP=0 LVC_ECO_PORT_BUFFERS=0 LVC_ECO_TRUNK_REACH=0 LVC_HOLD_MARGIN=0 LVC_DROUTE_END_ITER=10 LVC_ECO_STRIP_NETS='$(TOP_FIX2_STRIP_NETS)')
	$(call top_report,5_13_fix)

$(TOP_RESULTS)/5_13_fix.odb:
	$(MAKE) --no-print-directory top-fix2

# The clock trunk's wires copied back from an earlier database onto a stage that lost them
# (flow/scripts/trunk_restore.tcl), then the stage's report again; out of the default
# chain: the second timing ECO's first run needed it, and trunk_shapes.tcl now keeps the
# wires through the route
TRUNK_RESTORE_SOURCE ?= 5_7_timing
TRUNK_RESTORE_FROM ?= 5_6_vt
top-trunk-restore:
	$(call openroad_step,lvc_top,trunk_restore.tcl,$(TRUNK_RESTORE_SOURCE)_restore,LVC_TRUNK_RESTORE_SOURCE=$(TRUNK_RESTORE_SOURCE) LVC_TRUNK_RESTORE_FROM=$(TRUNK_RESTORE_FROM) LVC_TRUNK_RESTORE_TARGET=$(TRUNK_RESTORE_SOURCE))
	$(call top_report,$(TRUNK_RESTORE_SOURCE))

# Only the signal nets too near the clock trunk routed again, the trunk kept
# (flow/scripts/trunk_repair.tcl); out of the default chain, since the second timing ECO
# does the same with its own edits
top-trunk: | $(TOP_RESULTS)/5_6_vt.odb
	$(call openroad_step,lvc_top,trunk_repair.tcl,5_7_trunk)
	$(call top_report,5_7_trunk)

$(TOP_RESULTS)/5_7_trunk.odb:
	$(MAKE) --no-print-directory top-trunk

# Finish from the last ECO of the default chain, with the routed slice's GDS merged in
TOP_FINAL_SOURCE ?= 5_10_vt
top-final: | $(TOP_RESULTS)/$(TOP_FINAL_SOURCE).odb
	cp $(TOP_RESULTS)/$(TOP_FINAL_SOURCE).odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/$(TOP_FINAL_SOURCE).sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(call openroad_step,lvc_top,single_master.tcl,6_1_single_master,LVC_STAGE=6_1_fill)
	$(call orfs,lvc_top,do-6_final.sdc do-6_report do-gds)
	$(call top_report,6_final,LVC_IMAGE=600)

flow-clean-top:
	rm -rf $(FLOW_BUILD)/lvc_top

# Hold misses of a stage sorted by kind (flow/scripts/hold_classes.tcl), a reading aid
# that decides nothing: make hold-classes HOLD_LEVEL=lvc_top LVC_STAGE=5_4_eco
HOLD_LEVEL ?= lvc_top
.PHONY: hold-classes
hold-classes:
	$(call openroad_step,$(HOLD_LEVEL),hold_classes.tcl,hold_classes_$(LVC_STAGE),LVC_STAGE=$(LVC_STAGE))
