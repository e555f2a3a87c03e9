# Timing ECO on the routed database: a buffer at each input port that meets logic,
# slew and setup repair, and delay cells ahead of the register and slice input pins short of
# hold, or on their short paths where the pin has no setup room; only the new and changed
# cells are legalized, and the nets whose pins changed or moved, with those of the cells
# beside them, are routed again, globally and then in detail
#
# The threshold-voltage ECO cannot mend hold where the data path is already a chain of the
# slowest buffers, as on the top's scan and record paths between clock taps that are far
# apart, or on the broadcast wires into the slices. Nor can it mend a slew miss on a long
# net, or a port that meets logic with no buffer. Each step below can be switched off.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_TIMING_ECO_SOURCE)] ? $::env(LVC_TIMING_ECO_SOURCE) : "5_4_eco"}]
set target_stage [expr {[info exists ::env(LVC_TIMING_ECO_TARGET)] ? $::env(LVC_TIMING_ECO_TARGET) : "5_5_timing"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl

# Nets to route again whatever the edits, named in LVC_ECO_STRIP_NETS: those at the
# markers that sign-off's routing check found on the source stage. A name that is not in
# the block stops the stage here, before any work.
set named_nets {}
foreach name [expr {[info exists ::env(LVC_ECO_STRIP_NETS)] ? $::env(LVC_ECO_STRIP_NETS) : {}}] {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 974 "timing_eco: no net $name, which LVC_ECO_STRIP_NETS names"
  }
  lappend named_nets $net
}

set margin $::env(LVC_HOLD_MARGIN)
set room $::env(LVC_HOLD_SETUP_ROOM)
set rounds $::env(LVC_HOLD_ROUNDS)
# Delay cells as name:fast:slow, their delays in ps at FF and SS on a short wire, largest
# first. The platform bars them from the resizer; this stage places them by hand.
set delay_cells {}
foreach entry $::env(LVC_HOLD_CELLS) {
  lassign [split $entry :] name fast slow
  set lib_cell [lindex [get_lib_cells */$name] 0]
  if { $lib_cell == "" || $slow == "" } {
    utl::error FLW 971 "timing_eco: no Liberty cell $name, or no delays, in '$entry'"
  }
  lappend delay_cells [list $lib_cell $fast $slow]
}

# The routed wires, from the source stage's extraction, over estimates from placement. A
# net whose pins change loses its extracted parasitics and is estimated again from its
# pins' places. Without the estimates such a net was timed with no wire: the first run of
# this stage let the slew repair put BUFx2 cells at the head of 60 fF wires (550 ps a
# stage once routed). Estimates from the global routes would serve better, but with them
# every insert_buffer legalizes its cell, which crashed here (SIGFPE in
# Opendp::legalCellPos).
set spef $::env(OBJECTS_DIR)/$source_stage.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$source_stage.odb] } {
  utl::error FLW 972 "timing_eco: no extraction of $source_stage newer than its database; run its stage report first"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The constraints after the wires, as in the threshold-voltage ECO (eco.tcl gives the
# reason): the port budgets then count from the register that sign-off counts from
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc report_state { when } {
  puts "timing_eco: $when, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps\
    at [sta::endpoint_violation_count max] endpoints,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps\
    at [sta::endpoint_violation_count min] endpoints,\
    [sta::max_slew_violation_count] slew misses"
}
# What every cell and net is before the edits, so that the nets to route again are found
# by their differences afterwards: nets whose pins changed, and nets on a cell that was
# added, resized or moved
set block [ord::get_db_block]
proc cell_states { block } {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_states $block]

# The clock trunk, on a level that has one (LVC_TRUNK_NDR names its rule)
set trunk [expr {[info exists ::env(LVC_TRUNK_NDR)] ? [trunk_nets $block] : {}}]
set nets_before [net_pins $block]

# Non-default rules come off each global routing call and go back on after it, as in the
# top's global routing (flow/lvc_top/global_route.tcl gives the reason)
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

# Fillers out, so that the new cells find room; the router's grid first, because the
# netlist callbacks need it, then the incremental mode, which collects the changed nets.
# Both routing calls take each layer's resistance into the cost of the worst nets by
# slack, as the top's global routing does: the second run of this stage routed its
# changed nets incrementally without it, and a 245 um net that the slew repair had cut
# went from the fast layers that it had been routed on to slower ones (388 ps a stage).
remove_fillers
source $::env(FASTROUTE_TCL)
trunk_guides_from_wires $block $trunk
net_rules 0
global_route -allow_congestion -resistance_aware -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
net_rules 1
# The global routes' estimate before any edit, to set against the one after them
estimate_parasitics -global_routing
report_state "on the global routes, before the edits"
set grt_setup_before [sta::worst_slack_cmd max]
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
report_state "with the extracted wires"
global_route -start_incremental

# A buffer at each data input port whose net meets anything but one buffer, placed at
# the port. The clocks and the scan enable, which their own trees and buffers take, and
# the ports tied by case analysis are left alone.
if { $::env(LVC_ECO_PORT_BUFFERS) } {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"
         || [$bterm getName] in $::env(LVC_ECO_PORT_SKIP) } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::env(LVC_ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
    puts "timing_eco: buffer at port [$bterm getName], which met [llength $loads] pins"
    incr buffered
  }
  puts "timing_eco: $buffered port buffers"
}

# Slew and load, with the margins of the placement stages
# The clock gates' wrappers are dont_touch, which stops the repair at their enables, the
# worst slew misses (RSZ-3006): the mark is lifted for the repair and set again after it.
if { $::env(LVC_ECO_REPAIR_DESIGN) } {
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend gates $inst
    }
  }
  repair_design -slew_margin $::env(LVC_REPAIR_MARGIN) -cap_margin $::env(LVC_REPAIR_MARGIN)
  # A clock gate that the repair resized gets its own cell back, so that the tree keeps
  # its delays
  foreach inst $gates {
    set before [lindex [dict get $cells_before [$inst getName]] 0]
    if { [[$inst getMaster] getName] != $before } {
      puts "timing_eco: clock gate [$inst getName] back from [[$inst getMaster] getName] to $before"
      $inst swapMaster [[ord::get_db] findMaster $before]
    }
    $inst setDoNotTouch 1
  }
  report_state "after the slew repair"
}

# Setup, where the threshold-voltage ECO left it short, without cloning gates
if { $::env(LVC_ECO_REPAIR_SETUP) } {
  repair_timing -setup -setup_margin $::env(LVC_ECO_SETUP_MARGIN) -skip_gate_cloning \
    -max_passes $::env(LVC_ECO_SETUP_PASSES)
  report_state "after the setup repair"
}

# Buffers at the far ends of long wires, and the wide rule on nets across a slice, timed with the extracted wires (slew_split.tcl gives the reasons)
set widened {}
if { $::env(LVC_ECO_SLEW_SPLIT) } {
  source $::env(LVC_FLOW)/scripts/slew_split.tcl
  set dbu [$block getDbUnitsPerMicron]
  set plan [split_plan $block $::env(LVC_SPLIT_SLEW) [expr {round($::env(LVC_SPLIT_GROUP) * $dbu)}] \
    [expr {round($::env(LVC_SPLIT_SNAP) * $dbu)}]]
  set widened [split_apply $block $plan $::env(LVC_SPLIT_BUFFER)]
  # The global routing calls take the new rule off as they take the others
  foreach net $widened {
    lappend ::ruled_nets [list $net [$net getNonDefaultRule]]
  }
  report_state "after the slew split"
}

# The pins short of hold: register pins, and the inputs of the hardened slices
proc short_pins { margin } {
  set pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    set inst [$pin instance]
    if { $inst != "" && [regexp {^(SDF|DFF|lvc_slice$)} [get_property $inst ref_name]] } {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

# Where a delay cell goes: beside a register, or beside the driver of a slice's input,
# since the channels between the slices have no rows and a cell at the slice's pin would
# be legalized into the far strip
proc delay_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set inst ""
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] } {
        set inst [$driver getInst]
      }
    }
    if { $inst == "" } {
      return ""
    }
  }
  set location [$inst getLocation]
  return [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

# The delay cells are freed for insert_buffer only now, so that the repairs above do not
# take them as buffers
foreach candidate $delay_cells {
  unset_dont_use [lindex $candidate 0]
}
# The largest delay cell that setup can afford and that overshoots the need by at most
# 15 ps, or else the smallest that setup can afford
proc delay_cell { setup hold room } {
  set chosen ""
  foreach candidate $::delay_cells {
    lassign $candidate lib_cell fast slow
    if { $setup == "" || $setup - $room < $slow } {
      continue
    }
    set chosen $lib_cell
    if { $fast <= $::hold_margin - $hold + 15 } {
      break
    }
  }
  return $chosen
}
set ::delay_cells $delay_cells
set ::hold_margin $margin

# Where a register pin has no setup room, the pins on its short paths that have, nearest the
# register first. A register-file read's short paths from the predicate registers meet its
# long path from the address only in the last gates of the read mux.
proc upstream_pins { endpoint margin } {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -to $endpoint -group_path_count 50 \
                      -endpoint_path_count 50 -slack_max $margin] {
    # The path's pins run from the endpoint back to its start, and on up the clock tree from
    # the start register's clock pin
    set points {}
    foreach point [[$path_end path] pins] {
      if { [regexp {/(CLK|clk)$} [get_full_name $point]] } {
        break
      }
      lappend points $point
    }
    lappend paths [lrange $points 1 end]
  }
  set chosen [dict create]
  foreach points $paths {
    foreach point $points {
      set name [get_full_name $point]
      if { [dict exists $chosen $name] } {
        break
      }
      if { [get_property $point direction] != "input" } {
        continue
      }
      set cell [delay_cell [get_property $point slack_max] [get_property $point slack_min] \
                  $::upstream_room]
      if { $cell != "" } {
        dict set chosen $name [list $point $cell]
        break
      }
    }
  }
  return $chosen
}
set upstream [expr {[info exists ::env(LVC_HOLD_UPSTREAM)] && $::env(LVC_HOLD_UPSTREAM)}]
set ::upstream_room [expr {[info exists ::env(LVC_HOLD_UPSTREAM_ROOM)] ? $::env(LVC_HOLD_UPSTREAM_ROOM) : $room}]

set inserted {}
for { set round 0 } { $round < $rounds } { incr round } {
  set added 0
  set no_room 0
  set short {}
  foreach name [short_pins $margin] {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold == "" || $hold >= $margin } {
      continue
    }
    set chosen [delay_cell $setup $hold $room]
    if { $chosen == "" } {
      incr no_room
      lappend short $pin
      continue
    }
    set location [delay_location $pin]
    if { $location == "" } {
      incr no_room
      continue
    }
    # The resizer appends a number to the names given
    set buffer [insert_buffer -buffer_cell $chosen -load_pins $pin -location $location \
      -buffer_name hold_eco -net_name hold_eco_net]
    lappend inserted [[sta::sta_to_db_inst $buffer] getName]
    incr added
  }

  # Delay cells on the short paths of the register pins without setup room, beside the gate
  set added_upstream 0
  if { $upstream } {
    set plan [dict create]
    foreach pin $short {
      set plan [dict merge $plan [upstream_pins $pin $margin]]
    }
    dict for {name entry} $plan {
      lassign $entry pin chosen
      set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
      set buffer [insert_buffer -buffer_cell $chosen -load_pins $pin \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name hold_eco -net_name hold_eco_net]
      lappend inserted [[sta::sta_to_db_inst $buffer] getName]
      incr added_upstream
    }
  }
  puts "timing_eco: round $round added $added delay cells at register and slice pins and $added_upstream on the short paths of [llength $short] register pins without setup room, $no_room pins without setup room or driver"
  report_state "after round $round"
  if { !$added && !$added_upstream } {
    break
  }
}

# Legalize the new and resized cells only: every other placed cell is locked meanwhile
proc changed_cells { block before } {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      lappend changed $name
    }
  }
  return $changed
}
set new [dict create]
foreach name [changed_cells $block $cells_before] {
  dict set new $name 1
}
puts "timing_eco: [dict size $new] cells added or resized, [llength $inserted] of them delay cells"
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Strip the wires of every net whose pins changed, and of every net on a cell that was
# added, resized or moved, so that each is routed again
set cells_after [cell_states $block]
set nets_after [net_pins $block]
set moved {}
dict for {name state} $cells_after {
  if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $state } {
    lappend moved $name
  }
}
set strip [dict create]
dict for {name pins} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins } {
    dict set strip $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set strip [$net getName] 1
    }
  }
}
set stripped 0
foreach name [dict keys $strip] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "timing_eco: [llength $moved] cells added, resized or moved; [dict size $strip] nets changed, $stripped of them stripped"
# The nets given the wide rule, routed again under it
set widened_stripped 0
foreach net $widened {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr widened_stripped
  }
}
puts "timing_eco: [llength $widened] nets under the wide rule, $widened_stripped of them stripped here"
# The nets named in LVC_ECO_STRIP_NETS (found at the start), routed again
set named_stripped 0
foreach net $named_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr named_stripped
  }
}
puts "timing_eco: $named_stripped named nets stripped"

# Strip the nets of the cells beside each new cell too. The router works out pin access
# again for every cell next to a new one, and on the fourth route it stopped after 29
# minutes on such a pin (DRT-1231, u_reg_file/g_pred[9].mask[15]/SE), whose net it had
# not been given to route again. Clock nets are kept: in the first run of this stage their
# new routes made the registers' clocks 10 ps later on average, and up to 30 ps at single
# registers, which undid the delay cells' hold margin there.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(LVC_HOLD_STRIP_REACH) * $dbu)}]
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
}
set neighbours 0
foreach name $moved {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for { set bx [expr {$x0 / $bin - 1}] } { $bx <= $x1 / $bin } { incr bx } {
    for { set by [expr {$y0 / $bin - 1}] } { $by <= $y1 / $bin } { incr by } {
      if { ![dict exists $bins [list $bx $by]] } {
        continue
      }
      foreach inst [dict get $bins [list $bx $by]] {
        set other [$inst getBBox]
        if { [$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1 } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
            continue
          }
          set wire [$net getWire]
          if { $wire != "NULL" } {
            odb::dbWire_destroy $wire
            incr neighbours
          }
        }
      }
    }
  }
}
puts "timing_eco: $neighbours nets on cells within $::env(LVC_HOLD_STRIP_REACH) um of them stripped"

# Strip the signal nets with an M6 or M7 wire nearer a trunk wire than LVC_ECO_TRUNK_REACH
# (um; 0 for none), which the route before this stage drew too near it (trunk_shapes.tcl)
set trunk [expr {[info exists ::env(LVC_TRUNK_NDR)] ? [trunk_nets $block] : {}}]
if { $::env(LVC_ECO_TRUNK_REACH) > 0 } {
  set beside [nets_beside_trunk $block $trunk {M6 M7} [expr {round($::env(LVC_ECO_TRUNK_REACH) * $dbu)}]]
  set trunk_stripped 0
  foreach net $beside {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr trunk_stripped
    }
  }
  puts "timing_eco: [llength $beside] signal nets within $::env(LVC_ECO_TRUNK_REACH) um of the trunk's M6 and M7 wires, $trunk_stripped of them stripped here"
}
# Strip the routed nets that have a wire point on a gcell line inside one of their own
# pins, where LVC_ECO_GCELL_STRIP is set. The detailed router's incremental passes give such
# a pin to the routing window on each side of the line, and stop (DRT-1231) in a window that
# holds none of its access points: the wires of the full route end on the lines where its
# windows met.
if { [info exists ::env(LVC_ECO_GCELL_STRIP)] && $::env(LVC_ECO_GCELL_STRIP) } {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set boundary_stripped 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    # Decoder opcodes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 the end
    set points {}
    set layer ""
    set on_line 0
    $decoder begin $wire
    while { [set op [$decoder next]] != 12 } {
      switch $op {
        0 - 1 - 2 - 3 {
          set layer [[$decoder getLayer] getName]
        }
        4 - 5 {
          lassign [$decoder getPoint] x y
          set on_line [expr {[dict exists $lines_x $x] || [dict exists $lines_y $y]}]
          if { $on_line } {
            lappend points [list $layer $x $y]
          }
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          set top [[$via getTopLayer] getName]
          set layer [expr {$layer == $top ? [[$via getBottomLayer] getName] : $top}]
          if { $on_line } {
            lappend points [list $layer $x $y]
          }
        }
      }
    }
    set pin ""
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        foreach point $points {
          lassign $point layer x y
          if { $layer == [$pin_layer getName] && $x >= [$box xMin] && $x <= [$box xMax]
               && $y >= [$box yMin] && $y <= [$box yMax] } {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    }
    if { $pin != "" } {
      puts "timing_eco: [$net getName] ([$net getSigType]) has a wire point on a gcell line in pin $pin"
      odb::dbWire_destroy $wire
      incr boundary_stripped
    }
  }
  puts "timing_eco: $boundary_stripped nets with a wire point on a gcell line in one of their pins stripped"
}

net_rules 0
global_route -end_incremental -allow_congestion -resistance_aware \
  -critical_nets_percentage $::env(LVC_GRT_CRITICAL_NETS)
net_rules 1

# The global routes' estimate after the edits, against the one before them. The detailed
# route takes about two hours on this top, so the stage stops here when the new routes
# lose more setup than LVC_ECO_GRT_SETUP_LOSS (ps) against the unedited design.
estimate_parasitics -global_routing
report_state "on the global routes, after the edits"
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {cap slew} -digits 1
set grt_setup_after [sta::worst_slack_cmd max]
set loss [expr {($grt_setup_before - $grt_setup_after) * 1e12}]
puts [format "timing_eco: setup on the global routes %.1f ps before the edits, %.1f ps after" \
  [expr {$grt_setup_before * 1e12}] [expr {$grt_setup_after * 1e12}]]
if { $loss > $::env(LVC_ECO_GRT_SETUP_LOSS) } {
  write_db $::env(RESULTS_DIR)/${target_stage}_rejected.odb
  utl::error FLW 973 [format "timing_eco: the edits lose %.1f ps of setup on the global routes, over the %s ps allowed; not routed (database in %s_rejected.odb)" $loss $::env(LVC_ECO_GRT_SETUP_LOSS) $target_stage]
}

# Detailed route on the layers that the global router's script set (set_routing_layers)
# The trunk keeps its wires, and the router reads them at their true width
if { $::env(LVC_HOLD_ROUTE) } {
  trunk_for_router $trunk 1
  # LVC_DROUTE_END_ITER, when set, bounds the router's iterations: on the slew split's
  # route the last 50 of 64 took 1 to 10 minutes each on one marker that none of them mended
  set end_iter [expr {[info exists ::env(LVC_DROUTE_END_ITER)] ? [list -droute_end_iter $::env(LVC_DROUTE_END_ITER)] : {}}]
  detailed_route -output_drc $::env(REPORTS_DIR)/${target_stage}_drc.rpt -verbose 1 {*}$end_iter
  trunk_for_router $trunk 0
}
filler_placement $::env(FILL_CELLS)

# Tie every supply pin, the new cells' and the fillers' too
source $::env(LVC_FLOW)/scripts/connect_supplies.tcl

write_db $::env(RESULTS_DIR)/$target_stage.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$target_stage.sdc
