# lvc_top global routing

# The stock step checks congestion again after its last incremental route and stops there
# without saving the routes, so the top is routed by this script instead. It keeps the
# routes when some edges still overflow, so that detailed routing, which sees the real
# tracks, settles them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Route against the slice's current abstract
source $::env(LVC_LEVEL_DIR)/slice_abstract.tcl

# Rebuild the grid. It comes before any repair: after the timing engine had seen the
# swapped slices, pdngen stopped on their supply pins (ORD-2008, unknown master term type).
source $::env(LVC_LEVEL_DIR)/regrid.tcl

# Repair the nets over the slew or load limit on the placement's wires, then legalise
source $::env(LVC_LEVEL_DIR)/repair_slew.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_slew_nets "before routing"
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
source $::env(FASTROUTE_TCL)
pin_access

# Route the clock nets and the worst nets by slack with the resistance of each layer in
# their cost. Without it the router's layer assignment favours the lowest free layer: a
# 470 um net from the west strip to the east strip ran 241 um on M2 (46 ohm/um) along a
# channel between two slices, and a register-file read missed setup by 665 ps after
# detailed routing, against 94 ps on the placement's wire estimate.
#
# Nets with a non-default rule route without it: the clock trunk's wide rule
# (clock_trunk.tcl) and the tree builder's spacing rule on the tap nets. With them the
# router's extra iterations stayed in one 3D maze pass (mazeRouteMSMDOrder3D) for 27
# minutes, and with the trunk's rule alone taken off, for over 8 minutes at the eleventh
# iteration, where the fourth route had taken about 40 seconds an iteration; both were
# stopped. Each rule comes off for each routing call and goes back on after it: the
# detailed router then draws those nets by their rules within their guides, and the wire
# estimate reads the rules' widths.
set ::ruled_nets {}
foreach net [[ord::get_db_block] getNets] {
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
puts "global_route: [llength $::ruled_nets] nets with a non-default rule"
proc route_all { } {
  net_rules 0
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations $::env(LVC_GRT_ITERATIONS) -congestion_report_iter_step 5 \
    -allow_congestion -verbose \
    -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
  net_rules 1
}
route_all

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc report_timing_state { when } {
  puts "global_route: $when"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
report_timing_state "routed"
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1

# Keep the unrepaired route, for detailed routing should the repair below stop
write_guides $::env(RESULTS_DIR)/route_unrepaired.guide
write_db $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

# Repair timing on the global route's wires: setup first, then hold with setup kept. The
# resizer routes each net that it changes again by itself, so the router's incremental
# mode is opened only afterwards, for the legalisation, as in the stock step; opened
# before the repair, it stopped 30 minutes in on an edge whose usage wrapped below zero
# (GRT-0228). The full repair_design is left out, because it visits every one of the
# 59,000 nets (about 1,000 a minute); repair_slew.tcl frees only the failing nets.
if { $::env(LVC_GRT_REPAIR) } {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup -setup_margin $::env(LVC_GRT_SETUP_MARGIN) \
    -repair_tns $::env(LVC_GRT_REPAIR_TNS) -max_iterations $::env(LVC_GRT_REPAIR_ITERATIONS) \
    -skip_gate_cloning -verbose
  # Hold repair here reroutes every net it touches: on the top it placed about 20 buffers
  # a minute against 2,181 failing endpoints, so it is left to the routed ECO unless
  # LVC_GRT_REPAIR_HOLD is set
  if { $::env(LVC_GRT_REPAIR_HOLD) } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  # The slew repair runs on placement wires inside the router's incremental mode, which
  # then routes its buffers: on the global route's wires repair_design walked the 48,787
  # nets at fewer than 250 a minute, held or not.
  net_rules 0
  global_route -start_incremental
  net_rules 1
  estimate_parasitics -placement
  repair_slew_nets "after the timing repair"
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  check_placement
  # Route the nets that repair and legalisation changed. Should the incremental route
  # stop on its congestion check, every net is routed again.
  # The incremental route takes the resistance-aware cost too: without it the nets that
  # repair and legalisation touched went back to M2 and M3, and setup fell from -59.1 ps to
  # -708.6 ps (a new long-wire buffer drove 92.7 fF through 866 ps).
  net_rules 0
  if { [catch { global_route -end_incremental -allow_congestion \
                  -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS) \
                  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt } message] } {
    puts "global_route: the incremental route stopped ($message); routing every net again"
    route_all
  }
  net_rules 1
  estimate_parasitics -global_routing
  report_timing_state "repaired"
  report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1

  # The repairs above place their buffers where the wire needs them, over the slices too,
  # and the legalisation moves them to the nearest rows, up to 120 um away. On the current
  # RTL's second tree setup fell from +3.9 ps at the end of the timing repair to -106.0 ps
  # at 305 endpoints on the incremental routes, behind long-wire buffers of the slew
  # repair on the event counters' preset path. A last setup repair that adds no buffer
  # (sizes, flavours and pin swaps) took the same routes to +2.3 ps in 32 s. Its resized
  # cells are legalised and their nets routed again, as above.
  if { $::env(LVC_GRT_SIZING) } {
    repair_timing -setup -setup_margin $::env(LVC_GRT_SETUP_MARGIN) \
      -repair_tns $::env(LVC_GRT_REPAIR_TNS) -max_iterations $::env(LVC_GRT_REPAIR_ITERATIONS) \
      -skip_gate_cloning -skip_buffering -verbose
    net_rules 0
    global_route -start_incremental
    net_rules 1
    detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
    check_placement
    net_rules 0
    if { [catch { global_route -end_incremental -allow_congestion \
                    -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS) \
                    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sizing.rpt } message] } {
      puts "global_route: the incremental route after sizing stopped ($message); routing every net again"
      route_all
    }
    net_rules 1
    estimate_parasitics -global_routing
    report_timing_state "sized"
    report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1
  }
}

# Tie the supply pins of the clock tree and of the cells that the repair added
source $::env(LVC_FLOW)/scripts/connect_supplies.tcl

# Save
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
