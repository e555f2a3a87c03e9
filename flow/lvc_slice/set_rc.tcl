# lvc_slice layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, in place of the platform's
# 51 ohm/um, which is about 2.7 times M5's resistance
set_wire_rc -clock -layer M5
