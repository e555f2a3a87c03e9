# Hold ECO on the routed database: delay cells ahead of the register and slice input pins
# short of hold, placed beside them and routed incrementally
#
# The threshold-voltage ECO cannot mend hold where the data path is already a chain of the
# slowest buffers, as on the top's scan and record paths between clock taps that are far
# apart, or on the broadcast wires into the slices. This stage inserts delay cells at those
# pins, one a round, as long as setup keeps its room, legalizes only the new cells, strips
# the wires of the nets whose pins changed and routes them again, globally and then in
# detail.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_HOLD_SOURCE)] ? $::env(LVC_HOLD_SOURCE) : "5_4_eco"}]
set target_stage [expr {[info exists ::env(LVC_HOLD_TARGET)] ? $::env(LVC_HOLD_TARGET) : "5_5_hold"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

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
    utl::error FLW 971 "hold_eco: no Liberty cell $name, or no delays, in '$entry'"
  }
  unset_dont_use [get_lib_cells */$name]
  lappend delay_cells [list $lib_cell $fast $slow]
}

# The routed wires, from the source stage's extraction. A net whose pins change loses its
# extracted parasitics and is timed without wire, which only makes its hold look worse.
set spef $::env(OBJECTS_DIR)/$source_stage.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$source_stage.odb] } {
  utl::error FLW 972 "hold_eco: no extraction of $source_stage newer than its database; run its stage report first"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

proc report_state { when } {
  puts "hold_eco: $when, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps\
    at [sta::endpoint_violation_count max] endpoints,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps\
    at [sta::endpoint_violation_count min] endpoints"
}
report_state before

# Fillers out, so that the new cells find room; the router's grid first, because the
# netlist callbacks need it, then the incremental mode, which collects the changed nets
set block [ord::get_db_block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
global_route -start_incremental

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

set inserted {}
for { set round 0 } { $round < $rounds } { incr round } {
  set added 0
  set no_room 0
  foreach name [short_pins $margin] {
    set pin [get_pins $name]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { $hold == "" || $hold >= $margin } {
      continue
    }
    # The largest cell that setup can afford and that overshoots the need by at most 15 ps,
    # or else the smallest that setup can afford
    set chosen ""
    foreach candidate $delay_cells {
      lassign $candidate lib_cell fast slow
      if { $setup == "" || $setup - $room < $slow } {
        continue
      }
      set chosen $lib_cell
      if { $fast <= $margin - $hold + 15 } {
        break
      }
    }
    if { $chosen == "" } {
      incr no_room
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
  puts "hold_eco: round $round added $added delay cells, $no_room pins without setup room or driver"
  report_state "after round $round"
  if { !$added } {
    break
  }
}

# Legalize the new cells only: every other placed cell is locked meanwhile
set new [dict create]
foreach name $inserted {
  dict set new $name 1
}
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

# Strip the wires of every net on a new cell, so that both halves of each split net are
# routed again
set stripped 0
foreach name $inserted {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
}

# Strip the nets of the cells beside each new cell too. The router works out pin access
# again for every cell next to a new one, and on the fourth route it stopped after 29
# minutes on such a pin (DRT-1231, u_reg_file/g_pred[9].mask[15]/SE), whose net it had
# not been given to route again.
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
foreach name $inserted {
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
          if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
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
puts "hold_eco: [llength $inserted] delay cells placed, wires of $stripped nets on them and\
  $neighbours nets on cells within $::env(LVC_HOLD_STRIP_REACH) um of them stripped"
global_route -end_incremental -allow_congestion

# Detailed route on the layers that the global router's script set (set_routing_layers)
if { $::env(LVC_HOLD_ROUTE) } {
  detailed_route -output_drc $::env(REPORTS_DIR)/${target_stage}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)

# Tie every supply pin, the new cells' and the fillers' too
source $::env(LVC_FLOW)/scripts/connect_supplies.tcl

write_db $::env(RESULTS_DIR)/$target_stage.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$target_stage.sdc
