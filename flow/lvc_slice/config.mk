# lvc_slice flow settings

export DESIGN_NAME = lvc_slice
export DESIGN_NICKNAME = lvc_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LVC_LEVEL := $(LVC_FLOW)/lvc_slice

# SRAM views
export ADDITIONAL_LEFS = $(LVC_VIEWS)/ram_128x64_1r1w.lef
export ADDITIONAL_LIBS = $(LVC_VIEWS)/ram_128x64_1r1w_SS.lib
LVC_SLOW_LIBS = $(LVC_VIEWS)/ram_128x64_1r1w_SS.lib
LVC_FAST_LIBS = $(LVC_VIEWS)/ram_128x64_1r1w_FF.lib

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(LVC_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(LVC_ROOT)/constraints/lvc_slice.sdc
# Register arrays become flops before synthesis widens them (see the script)
export SYNTH_CANONICALIZE_TCL = $(LVC_FLOW)/scripts/synth_memories.tcl

# Floorplan
# flow/scripts/size_outline.py sizes the core from the first synthesis: 8,917 um2 of
# cells, 797 um2 more for 10,930 scan flops, 99 um2 of taps and 4,598 um2 of macros at
# 54% give 26,688 um2, rounded to 233.280 x 114.480 um on the row and track grid.
export DIE_AREA = 0 0 237.600 118.800
export CORE_AREA = 2.160 2.160 235.440 116.640
export IO_CONSTRAINTS = $(LVC_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LVC_LEVEL)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LVC_LEVEL)/pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LVC_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAIN_PORTS = clk:0:31
export SCAN_CHAIN_LIMIT = 400

# Clock tree
export LAYER_PARASITICS_FILE = $(LVC_LEVEL)/set_rc.tcl
export LVC_CTS_MACROS = ram_128x64_1r1w
export PRE_CTS_TCL = $(LVC_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(LVC_FLOW)/scripts/post_cts.tcl
export LVC_SDC_FILE := $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20
export LVC_CTS_GATE = ICGx4_ASAP7_75t_SL
export LVC_CTS_PORT_BUFFER = BUFx16f_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 10
# Repair slew and load to 80% of their limits before routing. The routed slice's sign-off
# found three nets over the 320 ps slew limit whose drivers were already SLVT, which the
# routed ECO cannot mend.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routed ECO
# Repair past zero, because sign-off extracts afresh and times each corner alone
export LVC_ECO_SETUP_MARGIN ?= 10
export LVC_ECO_HOLD_MARGIN = 5

# Finishing
# The SRAM abstract has no layout of its own: merge the stand-in that
# flow/macros/ram_layout.py writes from the abstract's pins (make builds it first), so that
# the grid's M4 to M5 via arrays land on the memory's M4 stripes. Merged empty, each
# array's M4 enclosure stood alone, 216 x 96 nm, and broke M4.W.3 at the top.
export ADDITIONAL_GDS = $(WORK_HOME)/ram_128x64_1r1w.gds

# Views for the top
export LVC_VIEW_SOURCE ?= 6_final
export LVC_VIEW_DIR = $(WORK_HOME)/views
export LVC_VIEW_LIBS = $(LVC_VIEWS)/ram_128x64_1r1w_CORNER.lib

# Rerun a stage when its hook changes
$(RESULTS_DIR)/2_1_floorplan.odb: $(LVC_FLOW)/scripts/edge_pins.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(LVC_FLOW)/scripts/scan_stitch.tcl

# Via stacks from the M2 rails to the M5 straps where the grid left none
# (flow/scripts/rail_vias.tcl): clearance to other nets' shapes (24 nm, the M4 and M5
# spacing; at 50 nm only 2 of the 40 cleared), and how many crossings may stay without one.
# Signal wires on the next track block some crossings, a number that changes with each
# route (19 and 24 of the 40 on the last two), and sign-off's drop check judges the grid
# that results. The stage stops where more than three quarters are blocked, which only a
# wrong clearance or a moved grid gives.
export LVC_RAIL_VIA_CLEARANCE ?= 0.024
export LVC_RAIL_VIA_BLOCKED_MAX ?= 30

# Routed timing ECO (flow/scripts/timing_eco.tcl, stage 5_6_timing): slew and setup repair
# on the extracted wires and delay cells where hold is short, then the changed nets routed
# again. The slice has no clock trunk, no port buffers and no slew split, and setup is left
# to the threshold-voltage ECO. Without LVC_ECO_GCELL_STRIP its detailed route stopped on a
# scan flop's SE pin (DRT-1231): a routed wire ended on a gcell line inside the pin, and the
# incremental pass gave the pin to a window that holds none of its access points. With the
# strip (58 nets on the current RTL) the whole slice routed to 0 violations (run record
# "Repairs", section "Slice timing ECO").
export LVC_ECO_GCELL_STRIP = 1
export FASTROUTE_TCL ?= $(PLATFORM_DIR)/fastroute.tcl
export LVC_GRT_CRITICAL_NETS = 30
export LVC_REPAIR_MARGIN = 20
export LVC_ECO_PORT_BUFFERS = 0
export LVC_ECO_PORT_SKIP = clk scan_en
export LVC_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
export LVC_ECO_REPAIR_DESIGN ?= 1
export LVC_ECO_REPAIR_SETUP ?= 0
export LVC_ECO_SETUP_PASSES = 10
export LVC_ECO_GRT_SETUP_LOSS = 10
export LVC_ECO_SLEW_SPLIT = 0
export LVC_ECO_TRUNK_REACH = 0
export LVC_HOLD_CELLS = HB4xp67_ASAP7_75t_R:35:75 HB2xp67_ASAP7_75t_R:21:46 HB1xp67_ASAP7_75t_R:12:25
export LVC_HOLD_MARGIN = 5
export LVC_HOLD_SETUP_ROOM ?= 30
export LVC_HOLD_ROUNDS = 6
export LVC_HOLD_ROUTE = 1
export LVC_HOLD_STRIP_REACH = 1.5
