# Route again the signal nets drawn too near the clock trunk, on a routed database
#
# The timing ECO's detailed route (record "Top timing ECO with resistance-aware incremental
# routing") drew signal wires 32 nm from the trunk's 160 nm wires on M6 and M7, where the
# layers' spacing table wants 72 nm, and reported no violation: the router reads a routed
# net's wires at the default width (trunk_shapes.tcl). The first form of this stage
# stripped the trunk too and let the router draw it again; its new routes moved the
# clocks and hold went from +2.8 ps to -33.2 ps. This stage keeps the trunk's wires and
# strips only the signal nets with an M6 or M7 wire within LVC_TRUNK_REPAIR_REACH (um) of
# them; they are routed again globally (incremental, with each layer's resistance in the
# cost of the worst nets) and in detail, with the trunk given to the router at its width.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_TRUNK_REPAIR_SOURCE)] ? $::env(LVC_TRUNK_REPAIR_SOURCE) : "5_6_vt"}]
set target_stage [expr {[info exists ::env(LVC_TRUNK_REPAIR_TARGET)] ? $::env(LVC_TRUNK_REPAIR_TARGET) : "5_7_trunk"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(LVC_TRUNK_REPAIR_REACH) * $dbu)}]

# The non-default rules come off each global routing call and go back on after it, as in
# the top's global routing
set ::ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ::ruled_nets [list $net $rule]
  }
}
proc net_rules { on } {
  foreach entry $::ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule [expr {$on ? $rule : "NULL"}]
  }
}

set trunk [trunk_nets $block]
set beside [nets_beside_trunk $block $trunk {M6 M7} $reach]
puts "trunk_repair: [llength $trunk] trunk nets; [llength $beside] signal nets with an M6 or M7 wire within\
  $::env(LVC_TRUNK_REPAIR_REACH) um of them"

# The router's grid and the incremental mode, then the strip
source $::env(FASTROUTE_TCL)
net_rules 0
global_route -allow_congestion -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
net_rules 1
global_route -start_incremental
set stripped 0
foreach net $beside {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "trunk_repair: $stripped nets stripped"
net_rules 0
global_route -end_incremental -allow_congestion -resistance_aware \
  -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
net_rules 1

trunk_for_router $trunk 1
detailed_route -output_drc $::env(REPORTS_DIR)/${target_stage}_drc.rpt -verbose 1
trunk_for_router $trunk 0

# Every signal net must have its wires again
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 983 "trunk_repair: $unrouted nets without wires after routing"
}
source $::env(LVC_FLOW)/scripts/connect_supplies.tcl
write_db $::env(RESULTS_DIR)/$target_stage.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$target_stage.sdc
