# lvc_top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the grid layers the resistance of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M4 to M7, where fastroute.tcl routes them, in place of the
# platform's 51 ohm/um
set_wire_rc -clock -layers {M4 M5 M6 M7}
