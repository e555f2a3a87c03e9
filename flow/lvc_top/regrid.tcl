# lvc_top grid before global routing

# Build the grid again from the grid script. Placement reads only the rails and the M5
# straps in the strips, so a change to the mesh above them or to its connections into the
# slices reruns from global routing alone.
source $::env(LVC_PDN_TCL)
pdngen -ripup
pdngen
global_connect
source $::env(LVC_LEVEL_DIR)/trim_grid.tcl

# Stop when a supply pin is left off the grid, as every slice's was when pdngen took an
# unused master of the slices' name for their macro grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "regrid: VDD and VSS connected"
