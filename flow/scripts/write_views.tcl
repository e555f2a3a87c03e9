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

# Read the placed block
read_db $::env(RESULTS_DIR)/$::env(LVC_VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the constraints without a driver on the clock port, which write_timing_model
# would otherwise count into every arc
set ::env(LVC_CLOCK_DRIVER) 0
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Write the views
set views $::env(LVC_VIEW_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if { $corner == "SS" } {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
puts "write_views: $::env(DESIGN_NAME) $corner views from $::env(LVC_VIEW_SOURCE) in $views"
