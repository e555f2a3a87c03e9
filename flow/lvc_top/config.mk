# lvc_top flow settings

export DESIGN_NAME = lvc_top
export DESIGN_NICKNAME = lvc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
LVC_LEVEL := $(LVC_FLOW)/lvc_top
export LVC_SLICE_VIEWS ?= $(WORK_HOME)/../lvc_slice/views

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
# The slice die is 237.600 x 118.800 um. West strip 40.176 um, slice, east strip
# 15.120 um give 292.896 um. A south strip of 32.400 um, eight slices with seven
# channels of 10.800 um and a north margin of 2.160 um give 1060.560 um. Every size is
# a multiple of the 0.432 um site and track grid across and of 2.160 um up.
# The west strip carries about 1,450 vertical wires south of the probe pins (the 545 bit
# spine, 384 scan wires, the configuration bus and the predicate registers). At 25 um
# it overflowed global routing by half, so it is 15 um wider than planned.
export DIE_AREA = 0 0 292.896 1060.560
export CORE_AREA = 2.160 2.160 290.736 1058.400
export LVC_WEST_STRIP = 40.176
export LVC_SOUTH_STRIP = 32.400
export LVC_CHANNEL = 10.800
export IO_CONSTRAINTS = $(LVC_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LVC_LEVEL)/floorplan.tcl
# Cut every row in the 10.8 um channels with a vertical halo of half a channel, so that
# no logic lands between the slices. The slices have no pins on their north and south
# edges, and wires between the strips cross the slices on M6 and M7.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 5.40
export PDN_TCL = $(LVC_LEVEL)/pdn.tcl
export LVC_SLICE_GRID_HALO = 1.08
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LVC_LEVEL)/fastroute.tcl

# M8 and M9 carry no resistance in the platform, which stops the drop analysis
export LAYER_PARASITICS_FILE = $(LVC_LEVEL)/set_rc.tcl

# Placement
export PLACE_DENSITY = 0.50
# Place for timing alone. The routability mode could not bring the strips' wire demand,
# which no cell spreading removes, to its target, and returned an earlier, looser
# placement whose register write paths zigzagged over 400 um.
export GPL_ROUTABILITY_DRIVEN = 0
# Take smaller Nesterov steps. On the slices' clock-tree views the placer diverged at
# iteration 230, with the timing-driven resizing at +25% (GPL-0307, which names this cure).
export MAX_PLACE_STEP_COEF = 1.03
export POST_GLOBAL_PLACE_TCL = $(LVC_FLOW)/scripts/post_global_place.tcl
export POST_RESIZE_TCL = $(LVC_LEVEL)/post_resize.tcl
# Let the detailed placer move a cell up to 130 um, because buffers on wires across a
# slice land up to 120 um from the nearest row
export LVC_PLACE_REACH = 130
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LVC_PLACE_REACH) $(LVC_PLACE_REACH)}
export SCAN_CHAIN_PORTS = clk:256:273 reg_clk:274:274
export SCAN_CHAIN_LIMIT = 400

# Clock tree
# clock_trunk.tcl builds binary trunks along both strips with leaves at the slices' clock
# pins, and the tree builder builds only the trees below the trunk's taps and the clock
# gates. post_cts.tcl delays the taps and slices to one arrival, then repairs timing from
# the constraints read again with the tree built.
# The trunk's repeaters are SLVT: with LVT, a 90 um stage took 48 ps at SS and the far
# slices' clock pins 360 ps; SLVT at 130 um brought them to 297 ps.
# pre_cts.tcl first gathers the register bridge (bridge_place.tcl), then builds the trunk.
export PRE_CTS_TCL = $(LVC_LEVEL)/pre_cts.tcl
export LVC_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export LVC_TRUNK_REPEAT = 130
# The leaves stand 64.8 um from their nodes and hang on the nodes' nets without a
# repeater of their own.
export LVC_TRUNK_LEAF_REACH = 70
export LVC_TRUNK_INSET = 3
# The trunk's nets take a rule of 160 nm wide wires, spaced 64 nm, on M6 and M7
# (clock_trunk.tcl), and the balance in post_cts.tcl estimates clock wires at 2.75 ohm and
# 0.28 fF per um to match (set_wire_rc units: kohm and fF per um).
export LVC_TRUNK_NDR = LVC_TRUNK_WIDE
export LVC_TRUNK_NDR_WIDTH = M6:M7 0.16
export LVC_TRUNK_NDR_SPACING = M6:M7 0.064
export LVC_TRUNK_WIRE_R = 2.75e-3
export LVC_TRUNK_WIRE_C = 0.28
# A balancing stage is two trunk buffers 20 um apart, first guessed at 35 ps at SS
export LVC_STAGE_REACH = 20
export LVC_STAGE_STEP = 35
export LVC_TREE_BUFFERS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export LVC_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export LVC_DELAY_STEP = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LVC_LEVEL)/post_cts.tcl
export LVC_SDC_FILE := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global routing
# flow/lvc_top/global_route.tcl rebuilds the grid from its script first, so that a change to
# the mesh above the rails, which placement never reads, reruns from global routing. It keeps
# the routes when a few dozen edges still overflow, so that detailed routing, which sees the
# real tracks, settles them: the route after the tree left 73 overflowing edges after 15
# congestion iterations and 64 after 30, at the report wires beside slice 4. It routes the
# clock and the worst 30% of the nets by slack with each layer's resistance in their cost,
# then repairs setup and hold on the global route's wires, without the wire-by-wire
# repair_design, which rebuffered about 1,000 of the 59,000 nets a minute.
export LVC_LEVEL_DIR = $(LVC_LEVEL)
export LVC_PDN_TCL := $(PDN_TCL)
# Ten congestion iterations: the fourth route took 30 in about 40 s each, but with the
# fourth clock tree the router stayed 6 to 27 minutes in its eleventh or twelfth, three
# times, with and without the non-default rules, and was stopped
export LVC_GRT_ITERATIONS = 10
export LVC_GRT_CRITICAL_NETS = 30
export LVC_GRT_REPAIR = 1
export LVC_GRT_SETUP_MARGIN = 0
export LVC_GRT_REPAIR_TNS = 100
export LVC_GRT_REPAIR_ITERATIONS = 800
export LVC_GRT_REPAIR_HOLD = 0
# A last setup repair on the global routes without buffers (global_route.tcl gives the reason)
export LVC_GRT_SIZING ?= 1
# Slew and load repaired to 80% of their limits, as in the slice
export LVC_REPAIR_MARGIN = 20

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(LVC_LEVEL)/slice_abstract.tcl

# Routed ECO
export LVC_ECO_SETUP_MARGIN = 10
export LVC_ECO_HOLD_MARGIN = 5
# Timing ECO: a buffer at each input port that meets logic (the clocks and scan_en have
# their own), slew and load repair, setup repair of up to 10 passes, then delay cells at
# register pins short of hold by up to 20 ps, one a round, while setup keeps 30 ps; routed
# incrementally, with each layer's resistance in the cost as in global routing, and not
# routed in detail if that loses more than 10 ps of setup on the global routes. The hold
# margin was 10 ps in the second run, whose flow report went from +5.4 ps before routing to
# -11.1 ps after it. Each delay cell as name:FF delay:SS delay in ps, from report_dcalc on
# the top at 0.4 to 0.7 fF.
export LVC_ECO_PORT_BUFFERS ?= 1
export LVC_ECO_PORT_SKIP = clk reg_clk scan_en
export LVC_ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R
export LVC_ECO_REPAIR_DESIGN ?= 1
export LVC_ECO_REPAIR_SETUP ?= 1
export LVC_ECO_SETUP_PASSES = 10
export LVC_ECO_GRT_SETUP_LOSS ?= 10
export LVC_HOLD_CELLS = HB4xp67_ASAP7_75t_R:35:75 HB2xp67_ASAP7_75t_R:21:46 HB1xp67_ASAP7_75t_R:12:25
export LVC_HOLD_MARGIN ?= 20
export LVC_HOLD_SETUP_ROOM = 30
export LVC_HOLD_ROUNDS = 6
# Register pins without setup room for a delay cell get theirs on the short paths instead,
# at the gate input nearest the register that has the room. The register file's read
# registers are clocked about 125 ps after the predicate registers, and their read mux's
# short paths missed hold by up to 37 ps at 56 endpoints after two timing ECOs.
export LVC_HOLD_UPSTREAM ?= 1
# Twice the room there: in the step's trial an HB4xp67 on a read-mux input took 105 ps at
# SS, against the 75 ps of its figure, and left a read path from the address 0.2 ps of setup
export LVC_HOLD_UPSTREAM_ROOM = 60
export LVC_HOLD_ROUTE ?= 1
# and the nets of cells within 1.5 um of a delay cell stripped as well
export LVC_HOLD_STRIP_REACH = 1.5

# Signal nets with an M6 or M7 wire within 0.08 um of a trunk wire are routed again by the
# timing ECO and by the trunk repair, the trunk kept: the spacing table wants 72 nm beside
# a wide wire, and the next track out is 96 nm away. On the first timing ECO's final this
# finds the 260 nets that sign-off marked.
export LVC_ECO_TRUNK_REACH ?= 0.08
export LVC_TRUNK_REPAIR_REACH = 0.08

# Gaps under 72 nm between wires of one ruled net on M6 and M7 are filled
# (flow/scripts/notch_fill.tcl): the spacing table wants 72 nm beside a wire wider than 32 nm
export LVC_NOTCH_LAYERS = M6 M7
export LVC_NOTCH_GAP = 0.072

# The same gaps mended by drawing the shorter piece at the layer's width instead
# (flow/scripts/narrow_jog.tcl)
export LVC_NARROW_LAYERS = M6 M7
export LVC_NARROW_GAP ?= 0.072

# Slew split in the timing ECO (flow/scripts/slew_split.tcl), off but in the third run:
# every net with a load over 280 ps at SS (40 ps inside the 320 ps limit, for the new
# routes) gets a BUFx12f for its far loads, grouped 20 um across; a net with no row
# between its far loads and its driver (across a slice) gets the trunk's width on M6 and
# M7 (the layers' width table allows 32 nm and then 160 nm), at the spacing that their
# table wants beside a wide wire
export LVC_ECO_SLEW_SPLIT ?= 0
export LVC_SPLIT_SLEW ?= 280
export LVC_SPLIT_GROUP = 20
export LVC_SPLIT_SNAP = 3
export LVC_SPLIT_BUFFER = BUFx12f_ASAP7_75t_SL
export LVC_SIGNAL_NDR = LVC_SIGNAL_WIDE
export LVC_SIGNAL_NDR_WIDTH = M6:M7 0.16
export LVC_SIGNAL_NDR_SPACING = M6:M7 0.072

# GDS
# Merge the routed slice, which holds the memories' stand-in layouts
export ADDITIONAL_GDS = $(LVC_SLICE_VIEWS)/../results/6_final.gds

# Rerun a stage when its hook changes
$(RESULTS_DIR)/2_1_floorplan.odb: $(LVC_FLOW)/scripts/edge_pins.tcl $(FASTROUTE_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(LVC_FLOW)/scripts/scan_stitch.tcl
$(RESULTS_DIR)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(LVC_LEVEL)/bridge_place.tcl $(LVC_LEVEL)/clock_trunk.tcl $(POST_CTS_TCL)
