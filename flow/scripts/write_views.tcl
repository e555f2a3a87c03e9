# Block views for the level above

# Load one corner only, because with several loaded every view gets the slow
# corner's clock-to-output and hides hold at the top
set corner $::env(LVC_VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
foreach library $::env(LVC_VIEW_LIBS) {
  read_liberty [string map [list CORNER $corner] $library]
}

# Read the block, routed or placed
set source $::env(LVC_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The final's extraction, or for a routed stage before it the one its stage report wrote
set spef $::env(RESULTS_DIR)/$source.spef
if { ![file exists $spef] } {
  set spef $::env(OBJECTS_DIR)/$source.spef
}
set routed [file exists $spef]

# Read the constraints without a driver on the clock port, which write_timing_model
# would otherwise count into every arc. A block from the clock tree's stage on (4_cts and
# later) has its tree, so its clock is propagated and its own insertion goes into the
# arcs, on extracted wires where the stage has them and on placement estimates before
# routing. Views from 4_cts serve the top's synthesis and placement only: the tree's
# latency there reads higher than the routed block's, so the top's tree is balanced on
# views of a routed stage.
if { $routed } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set tree [expr {$routed || [regexp {^[4-6]_} $source]}]
set ::env(LVC_CLOCK_DRIVER) 0
set ::clock_tree_built $tree
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# Write the views
set views $::env(LVC_VIEW_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "write_views: $::env(DESIGN_NAME) $corner views from $source in $views, [expr {$routed ? {extracted} : {placement}}] parasitics, [expr {$tree ? {propagated} : {ideal}}] clock"
