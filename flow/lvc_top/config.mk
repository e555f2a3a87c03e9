# lvc_top flow settings

export DESIGN_NAME = lvc_top
export DESIGN_NICKNAME = lvc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LVC_LEVEL := $(LVC_FLOW)/lvc_top
LVC_SLICE_VIEWS ?= $(WORK_HOME)/../lvc_slice/views

# Slice views, with the memory's views because the slice's RTL names the memory
export ADDITIONAL_LEFS = $(LVC_SLICE_VIEWS)/lvc_slice.lef
export ADDITIONAL_LIBS = $(LVC_SLICE_VIEWS)/lvc_slice_SS.lib $(LVC_VIEWS)/ram_128x64_1r1w_SS.lib
LVC_SLOW_LIBS = $(LVC_SLICE_VIEWS)/lvc_slice_SS.lib $(LVC_VIEWS)/ram_128x64_1r1w_SS.lib
LVC_FAST_LIBS = $(LVC_SLICE_VIEWS)/lvc_slice_FF.lib $(LVC_VIEWS)/ram_128x64_1r1w_FF.lib

# Synthesis
# The slice comes from its Liberty view. Its RTL is left out, because slang gives a
# blackboxed module its generate variables as parameters, which the instances lack.
export VERILOG_FILES ?= $(filter-out %/lvc_slice.sv,$(sort $(wildcard $(LVC_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(LVC_ROOT)/constraints/lvc_top.sdc

# Floorplan
# The slice die is 237.600 x 118.800 um. West strip 25.056 um, slice, east strip
# 15.120 um give 277.776 um. A south strip of 32.400 um, eight slices with seven
# channels of 10.800 um and a north margin of 2.160 um give 1060.560 um. Every size is
# a multiple of the 0.432 um site and track grid across and of 2.160 um up.
export DIE_AREA = 0 0 277.776 1060.560
export CORE_AREA = 2.160 2.160 275.616 1058.400
export LVC_WEST_STRIP = 25.056
export LVC_SOUTH_STRIP = 32.400
export LVC_CHANNEL = 10.800
export IO_CONSTRAINTS = $(LVC_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LVC_LEVEL)/floorplan.tcl
# Keep rows in the 10.8 um channels. The slices have no pins on their north and south
# edges, and the register file and event counters, which serve all eight slices, sit
# best at mid-height: with the channel rows cut, register writes ran 1 ns over.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LVC_LEVEL)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# M8 and M9 carry no resistance in the platform, which stops the drop analysis
export LAYER_PARASITICS_FILE = $(LVC_LEVEL)/set_rc.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(LVC_FLOW)/scripts/post_global_place.tcl
export SCAN_CHAIN_PORTS = clk:256:273 reg_clk:274:274
export SCAN_CHAIN_LIMIT = 400

# Rerun a stage when its hook changes
$(RESULTS_DIR)/2_1_floorplan.odb: $(LVC_FLOW)/scripts/edge_pins.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(LVC_FLOW)/scripts/scan_stitch.tcl
