# Settings shared by both levels

export PLATFORM = asap7
LVC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LVC_FLOW := $(LVC_ROOT)/flow
LVC_VIEWS ?= $(LVC_ROOT)/views

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Leave adders to ABC rather than to the platform's full-adder map, because chains of
# FAx1 and HAxp5 are too slow for 1 GHz at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# The first threshold voltage named gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis at SS, OpenROAD with both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LVC_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LVC_FAST_LIBS)

# Floorplan
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
