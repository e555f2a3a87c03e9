# Slew split on a routed database, timed with its extracted wires
#
# On the second timing ECO's final the pins over the slew limit sit at the far ends of long
# wires whose drivers are fast already: 246 um repeater nets across a slice on M6 (driver
# 14 ps, far end 413 ps), 120 to 150 um repeater nets along the west strip on M3 (driver
# 40 to 80 ps, far end 320 to 390 ps), a 59-load net in the register file whose loads lie
# 60 um from its BUFx24. A faster driver cannot mend a wire's own delay. The broadcast
# inputs of the slices, which carry no slew limit of their own, are worse: 542 of them
# over 280 ps, up to 997 ps at slice 7's bcast_pred[2], whose 327 ps wire is the top's one
# setup miss and the flat timing's worst.
#
# So each net with a load over the threshold gets a buffer for its far loads: the far
# loads in groups 20 um across, a group of three or more driven from its centre, a smaller
# one from halfway between the driver and it, each place drawn back toward the driver,
# along the straight line or either L-shaped path, until it lies on a row. The top has no
# rows over the slices or in the channels between them; a place up to LVC_SPLIT_SNAP um
# beside a row's end moves onto it, since the slices' pins lie 1.5 um past the west
# strip's rows. A group with no row between it and its driver, a net across a slice, gets
# a wide rule on M6 and M7 in place of a buffer, and is routed again. Drivers keep their
# size: the buffer takes the far loads off them, and a cell resized here, outside the
# resizer's own edits, leaves its estimator inconsistent for every later insertion
# (EST-0104 at the first insert_buffer after 453 resizes in a trial on the second timing
# ECO's final).
#
# The threshold comes from LVC_SPLIT_SLEW (ps), the groups' size from LVC_SPLIT_GROUP, the
# buffer from LVC_SPLIT_BUFFER, the rule from LVC_SIGNAL_NDR, LVC_SIGNAL_NDR_WIDTH and
# LVC_SIGNAL_NDR_SPACING. The procedures leave placement and routing to the caller
# (timing_eco.tcl), which legalizes the new cells and routes again every net whose pins
# changed and every net that split_apply returns.

# The row boxes, for the test of a place
proc split_rows { block } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { ![llength $rows] } {
    utl::error FLW 1001 "slew_split: the block has no rows"
  }
  return $rows
}

# The place on a row nearest (x, y) along the row's length, within snap (database units);
# "" when there is none
proc split_on_rows { rows x y snap } {
  set best ""
  set best_distance [expr {$snap + 1}]
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if { $y < $y0 || $y > $y1 } {
      continue
    }
    set sx [expr {min(max($x, $x0), $x1)}]
    if { abs($sx - $x) < $best_distance } {
      set best [list $sx $y]
      set best_distance [expr {abs($sx - $x)}]
    }
  }
  return $best
}

# The point at fraction t of the way from (ox, oy) to (gx, gy): straight, or along either
# of the two L-shaped paths between them
proc split_path_point { ox oy gx gy t shape } {
  if { $shape == "straight" } {
    return [list [expr {round($ox + $t * ($gx - $ox))}] [expr {round($oy + $t * ($gy - $oy))}]]
  }
  set dx [expr {abs($gx - $ox)}]
  set dy [expr {abs($gy - $oy)}]
  set along [expr {$t * ($dx + $dy)}]
  set sx [expr {$gx >= $ox ? 1 : -1}]
  set sy [expr {$gy >= $oy ? 1 : -1}]
  if { $shape == "x_first" } {
    if { $along <= $dx } {
      return [list [expr {round($ox + $sx * $along)}] $oy]
    }
    return [list $gx [expr {round($oy + $sy * ($along - $dx))}]]
  }
  if { $along <= $dy } {
    return [list $ox [expr {round($oy + $sy * $along)}]]
  }
  return [list [expr {round($ox + $sx * ($along - $dy))}] $gy]
}

# A pin's place in database units: the centre of its shapes on a block, of its cell
# otherwise
proc split_pin_point { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    return ""
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The far loads over the threshold, by net: a dict from net name to {driver {load ...}}
proc split_far_loads { threshold } {
  set nets [dict create]
  set unparsed 0
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if { $slew == "" } {
      incr unparsed
      continue
    }
    if { $slew <= $threshold } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      continue
    }
    dict lappend nets [get_full_name $net] [list $pin $slew]
  }
  if { $unparsed } {
    utl::error FLW 1002 "slew_split: $unparsed input pins without a slew"
  }
  return $nets
}

# The plan: a list of actions {buffer net {pins} x y} and {widen net}, in that order
proc split_plan { block threshold group_reach snap } {
  set rows [split_rows $block]
  set plan_buffer {}
  set plan_widen {}
  set loads 0
  dict for {net_name far} [split_far_loads $threshold] {
    set net [get_nets $net_name]
    if { [[sta::sta_to_db_net $net] getSigType] != "SIGNAL" } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      puts "slew_split: net $net_name has no single driver pin (a port drives it); left as it is"
      continue
    }
    set driver [lindex $drivers 0]
    set origin [split_pin_point $driver]
    incr loads [llength $far]
    # Far loads in groups, nearest the driver first
    set points {}
    foreach entry $far {
      set pin [lindex $entry 0]
      set point [split_pin_point $pin]
      if { $point == "" } {
        utl::error FLW 1003 "slew_split: no place for pin [get_full_name $pin]"
      }
      set distance [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}]
      lappend points [list $distance [get_full_name $pin] {*}$point]
    }
    set groups {}
    foreach entry [lsort -integer -index 0 $points] {
      lassign $entry - name x y
      set placed 0
      for { set i 0 } { $i < [llength $groups] } { incr i } {
        lassign [lindex $groups $i] gx gy names
        if { abs($x - $gx) + abs($y - $gy) <= $group_reach } {
          set n [llength $names]
          lappend names $name
          set groups [lreplace $groups $i $i \
            [list [expr {($gx * $n + $x) / ($n + 1)}] [expr {($gy * $n + $y) / ($n + 1)}] $names]]
          set placed 1
          break
        }
      }
      if { !$placed } {
        lappend groups [list $x $y [list $name]]
      }
    }
    set widen 0
    foreach group $groups {
      lassign $group gx gy names
      lassign $origin ox oy
      set reach [expr {[llength $names] >= 3 ? 1.0 : 0.5}]
      set spot ""
      # Back toward the driver, a twentieth of the way a step, to a quarter of the way,
      # on the straight line and on the two L-shaped paths (a net from the south strip to
      # the west one turns the corner)
      for { set step 0 } { $step <= 15 && $spot == "" } { incr step } {
        set t [expr {$reach * (1.0 - $step / 20.0)}]
        if { $t < 0.25 } {
          break
        }
        foreach shape {straight x_first y_first} {
          lassign [split_path_point $ox $oy $gx $gy $t $shape] x y
          set spot [split_on_rows $rows $x $y $snap]
          if { $spot != "" } {
            break
          }
        }
      }
      if { $spot == "" } {
        puts [format "slew_split: no row between the driver %s at (%.1f, %.1f) and %d loads at (%.1f, %.1f)" \
          [get_full_name $driver] [expr {$ox / 1000.0}] [expr {$oy / 1000.0}] [llength $names] \
          [expr {$gx / 1000.0}] [expr {$gy / 1000.0}]]
        set widen 1
        continue
      }
      lappend plan_buffer [list buffer $net_name $names {*}$spot]
    }
    if { $widen } {
      lappend plan_widen [list widen $net_name]
    }
  }
  puts "slew_split: $loads loads over $threshold ps: [llength $plan_buffer] buffers,\
    [llength $plan_widen] nets with the wide rule"
  return [concat $plan_buffer $plan_widen]
}

# Carry out a plan; returns the db nets to widen, which the caller strips and routes
proc split_apply { block plan buffer_cell } {
  set widen {}
  set dbu [$block getDbUnitsPerMicron]
  foreach action $plan {
    switch [lindex $action 0] {
      buffer {
        lassign $action - net_name names x y
        set pins {}
        foreach name $names {
          lappend pins [get_pins $name]
        }
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name slew_split -net_name slew_split_net]
        puts [format "slew_split: %s at (%.1f, %.1f) for %d loads of %s" \
          [get_full_name $buffer] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [llength $pins] $net_name]
      }
      widen {
        set net [sta::sta_to_db_net [get_nets [lindex $action 1]]]
        lappend widen $net
      }
      default {
        utl::error FLW 1004 "slew_split: unknown action '$action'"
      }
    }
  }
  if { [llength $widen] } {
    set rule [$block findNonDefaultRule $::env(LVC_SIGNAL_NDR)]
    if { $rule == "NULL" } {
      create_ndr -name $::env(LVC_SIGNAL_NDR) -width $::env(LVC_SIGNAL_NDR_WIDTH) \
        -spacing $::env(LVC_SIGNAL_NDR_SPACING)
      set rule [$block findNonDefaultRule $::env(LVC_SIGNAL_NDR)]
    }
    foreach net $widen {
      $net setNonDefaultRule $rule
      puts "slew_split: [$net getName] under the rule $::env(LVC_SIGNAL_NDR)"
    }
  }
  return $widen
}
