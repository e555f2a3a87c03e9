# Pin placement procedures

# Return the ports whose names match a pattern, highest bit first
proc ports { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [regexp "^${pattern}$" $name] } {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list $name $bit]
    }
  }
  if { $found == {} } {
    utl::error FLW 921 "pins: no port matches $pattern"
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $found] { lindex $entry 0 }]
}

# Spread pins along an edge from start towards end, on the tracks of M4 across the
# west and east edges and of M5 across the south and north edges (0.012 + 0.048 k)
proc place_edge { names edge start end } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $start) / double([llength $names])}]
  set position [expr {$start + $step / 2.0}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
      south { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
    }
    if { $edge in {west east} } {
      place_pin -pin_name $name -layer M4 -location $location -pin_size {0.240 0.024} \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M5 -location $location -pin_size {0.024 0.240} \
        -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# Stop if a signal port has no place
proc check_pins_placed { } {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend unplaced [$bterm getName]
    }
  }
  if { $unplaced != {} } {
    utl::error FLW 922 "pins: [llength $unplaced] ports have no edge: [lrange $unplaced 0 9]"
  }
}
