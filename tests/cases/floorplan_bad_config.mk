# Flow settings for the floorplan check's bad-input case

export DESIGN_NAME = lvc_slice
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export MAX_ROUTING_LAYER = M7
export SCAN_CHAIN_PORTS = clk:0:15
