# lvc_top layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the grid layers the resistance of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5, in place of the platform's 51 ohm/um, about 2.7 times the
# resistance of M5, where the tree's long branches are routed
set_wire_rc -clock -layer M5
