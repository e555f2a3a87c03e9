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
set spef $::env(RESULTS_DIR)/$source.spef
set routed [file exists $spef]

# Read the constraints without a driver on the clock port, which write_timing_model
# would otherwise count into every arc. A routed block has its tree, so its clock is
# propagated and its own insertion goes into the arcs.
if { $routed } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::env(LVC_CLOCK_DRIVER) 0
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
set_clock_latency -source 0 [all_clocks]

# Write the views
set views $::env(LVC_VIEW_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "write_views: $::env(DESIGN_NAME) $corner views from $source in $views, [expr {$routed ? {extracted} : {placement}}] parasitics"
