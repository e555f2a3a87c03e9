# Route the clock trunk again, with the signal wires beside it, on a routed database
#
# The timing ECO's detailed route (record "Top timing ECO with resistance-aware incremental
# routing") drew new signal wires 32 nm from the trunk's 160 nm wires on M6 and M7, where
# the layers' spacing table wants more beside a wide wire, and reported no violation: the
# trunk kept its wires from the route before, and the router checked the new wires against
# them as if they had the default width. Where the router draws the trunk itself, as in
# the top's detailed route, its wires are clean. So this stage strips the trunk's nets and
# every signal net with an M6 or M7 shape within LVC_TRUNK_REPAIR_REACH (um) of a trunk
# wire, and routes them again: globally (incremental, with each layer's resistance in the
# cost of the worst nets) and in detail, the trunk under its own rule.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_TRUNK_REPAIR_SOURCE)] ? $::env(LVC_TRUNK_REPAIR_SOURCE) : "5_6_vt"}]
set target_stage [expr {[info exists ::env(LVC_TRUNK_REPAIR_TARGET)] ? $::env(LVC_TRUNK_REPAIR_TARGET) : "5_7_trunk"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(LVC_TRUNK_REPAIR_REACH) * $dbu)}]
set layers {M6 M7}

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

# The routed shapes of a net on the given layers, as {layer xmin ymin xmax ymax}
proc wire_shapes { net layers } {
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $itr begin $wire
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $item] } {
      set shape [$item cget -shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { $layer in $layers } {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The trunk: the nets under the trunk's rule
set trunk_rule [$block findNonDefaultRule $::env(LVC_TRUNK_NDR)]
if { $trunk_rule == "NULL" } {
  utl::error FLW 981 "trunk_repair: no rule $::env(LVC_TRUNK_NDR) in the database"
}
set trunk {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == $trunk_rule } {
    lappend trunk $net
  }
}
if { ![llength $trunk] } {
  utl::error FLW 982 "trunk_repair: no net under the rule $::env(LVC_TRUNK_NDR)"
}

# The trunk's shapes, grown by the reach, in 10 um bins
set bin [expr {10 * $dbu}]
set bins [dict create]
set trunk_shapes 0
foreach net $trunk {
  foreach shape [wire_shapes $net $layers] {
    lassign $shape layer x0 y0 x1 y1
    set grown [list $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    for { set bx [expr {[lindex $grown 1] / $bin}] } { $bx <= [lindex $grown 3] / $bin } { incr bx } {
      for { set by [expr {[lindex $grown 2] / $bin}] } { $by <= [lindex $grown 4] / $bin } { incr by } {
        dict lappend bins [list $bx $by] $grown
      }
    }
    incr trunk_shapes
  }
}
puts "trunk_repair: [llength $trunk] trunk nets, $trunk_shapes shapes on $layers"

# Signal nets with a shape on those layers within the reach of a trunk shape
set beside {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] == $trunk_rule } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set hit 0
  foreach shape [wire_shapes $net $layers] {
    lassign $shape layer x0 y0 x1 y1
    set candidates {}
    for { set bx [expr {$x0 / $bin}] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr {$y0 / $bin}] } { $by <= $y1 / $bin } { incr by } {
        if { [dict exists $bins [list $bx $by]] } {
          lappend candidates {*}[dict get $bins [list $bx $by]]
        }
      }
    }
    foreach grown $candidates {
      lassign $grown tlayer tx0 ty0 tx1 ty1
      if { $tlayer == $layer && $x1 >= $tx0 && $x0 <= $tx1 && $y1 >= $ty0 && $y0 <= $ty1 } {
        set hit 1
        break
      }
    }
    if { $hit } {
      break
    }
  }
  if { $hit } {
    lappend beside $net
  }
}
puts "trunk_repair: [llength $beside] signal nets with an M6 or M7 wire within\
  $::env(LVC_TRUNK_REPAIR_REACH) um of the trunk"

# The router's grid and the incremental mode, then the strip
source $::env(FASTROUTE_TCL)
net_rules 0
global_route -allow_congestion -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
net_rules 1
global_route -start_incremental
set stripped 0
foreach net [concat $trunk $beside] {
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

detailed_route -output_drc $::env(REPORTS_DIR)/${target_stage}_drc.rpt -verbose 1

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
