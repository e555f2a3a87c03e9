# The clock trunk's wires on a routed database: its nets, their shapes, the signal nets
# beside them, and a copy of its wires that the detailed router reads at their true width
#
# The detailed router reads a routed net's wires at the layer's default width whatever
# rule the net has (it skips the rule in the wire's encoding), so on a database whose
# trunk is already routed it takes the trunk's 160 nm wires on M6 and M7 for 32 nm ones.
# It then draws other nets 32 nm from them, where the layers' spacing table wants 72 nm
# beside any wire wider than the minimum: the timing ECO's route left 452 such markers.
# The router reads a special net's wires box by box, at their drawn width, and routes no
# special net. So, for a detailed route that must not move the trunk, each trunk net is
# made special for the call, with its wires copied into special wires; after the call the
# copies go and the nets are ordinary again, with the wires they had; their global routes
# are dropped for the call and not needed after it.

# The nets under the trunk's rule
proc trunk_nets { block } {
  set rule [$block findNonDefaultRule $::env(LVC_TRUNK_NDR)]
  if { $rule == "NULL" } {
    utl::error FLW 981 "trunk_shapes: no rule $::env(LVC_TRUNK_NDR) in the database"
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == $rule } {
      lappend nets $net
    }
  }
  if { ![llength $nets] } {
    utl::error FLW 982 "trunk_shapes: no net under the rule $::env(LVC_TRUNK_NDR)"
  }
  return $nets
}

# The routed shapes of a net, as {layer xmin ymin xmax ymax} for wires on the given layers
# (all layers when the list is empty) and {via name x y} for vias when vias is set
proc wire_shapes { net layers { vias 0 } } {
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
        if { $vias } {
          set point [$item cget -point]
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lappend shapes [list via $via [$point x] [$point y]]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { ![llength $layers] || $layer in $layers } {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Signal nets with a wire on the given layers within reach (database units) of a trunk wire
proc nets_beside_trunk { block trunk layers reach } {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  set in_trunk [dict create]
  foreach net $trunk {
    dict set in_trunk [$net getName] 1
    foreach shape [wire_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      set grown [list $layer [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      for { set bx [expr {[lindex $grown 1] / $bin}] } { $bx <= [lindex $grown 3] / $bin } { incr bx } {
        for { set by [expr {[lindex $grown 2] / $bin}] } { $by <= [lindex $grown 4] / $bin } { incr by } {
          dict lappend bins [list $bx $by] $grown
        }
      }
    }
  }
  set beside {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [dict exists $in_trunk [$net getName]] } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      continue
    }
    set hit 0
    foreach shape [wire_shapes $net $layers] {
      lassign $shape layer x0 y0 x1 y1
      for { set bx [expr {$x0 / $bin}] } { !$hit && $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr {$y0 / $bin}] } { !$hit && $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $bins [list $bx $by]] } {
            continue
          }
          foreach grown [dict get $bins [list $bx $by]] {
            lassign $grown tlayer tx0 ty0 tx1 ty1
            if { $tlayer == $layer && $x1 > $tx0 && $x0 < $tx1 && $y1 > $ty0 && $y0 < $ty1 } {
              set hit 1
              break
            }
          }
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
  return $beside
}

# Make the trunk special with a copy of its wires (on 1), or ordinary again (on 0). Each
# copy is a box of the wire's own size, its ends cut square, so that the router reads
# neither a narrower wire nor a longer one.
proc trunk_for_router { trunk on } {
  set boxes 0
  foreach net $trunk {
    if { $on } {
      if { [$net isSpecial] || [llength [$net getSWires]] } {
        utl::error FLW 984 "trunk_shapes: trunk net [$net getName] is special already"
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $net {} 1] {
        if { [lindex $shape 0] == "via" } {
          lassign $shape - via x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          lassign $shape layer x0 y0 x1 y1
          set tech_layer [[ord::get_db_tech] findLayer $layer]
          odb::dbSBox_create $swire $tech_layer $x0 $y0 $x1 $y1 STRIPE
        }
        incr boxes
      }
      # The router reads the global routes of every net that has them and stops at a
      # special net's (DRT-0218), which it does not route
      $net clearGuides
      $net setSpecial
    } else {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
  }
  if { $on } {
    puts "trunk_shapes: [llength $trunk] trunk nets special for the router, $boxes boxes copied"
  } else {
    puts "trunk_shapes: [llength $trunk] trunk nets ordinary again"
  }
}
