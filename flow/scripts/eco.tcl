# Timing ECO on the routed database

# Read the routed stage with the committed constraints and the tree built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_ECO_SOURCE)] ? $::env(LVC_ECO_SOURCE) : "5_route"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires, and read them into each corner
proc extract_routed { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_routed $::env(RESULTS_DIR)/5_4_eco_before.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts "eco: before, setup WNS [sta::format_time $setup_before 1] ps, hold WNS [sta::format_time $hold_before 1] ps"

# Leave a database that meets timing and the slew limits as it is
set setup_margin $::env(LVC_ECO_SETUP_MARGIN)
set hold_margin $::env(LVC_ECO_HOLD_MARGIN)
set slew_misses [sta::max_slew_violation_count]
puts "eco: before, $slew_misses slew misses"
if { $setup_before >= 0 && $hold_before >= 0 && $slew_misses == 0 } {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
  return
}

# Take out the fill and record every net's pins and their places, so that the nets whose
# pins change or move can be rerouted alone
remove_fillers
set block [ord::get_db_block]
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [net_pins $block]

# Repair on the extracted parasitics, then legalize the new and resized cells only
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
foreach inst $placed {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Strip the wires of each net whose pins changed or moved, and route those again
set pins_after [net_pins $block]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name] } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: rerouting $touched nets"
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Fill again and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
puts "eco: after, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
