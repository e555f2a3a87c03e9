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
# copies go and the nets are ordinary again, with the wires they had, which are detached
# from them for the call; their global routes are dropped for the call and not needed
# after it.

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
  # Signal nets under the wide rule of the slew split (slew_split.tcl), once routed, are
  # read by the router the same way, and are given to it the same way
  if { [info exists ::env(LVC_SIGNAL_NDR)] } {
    set signal_rule [$block findNonDefaultRule $::env(LVC_SIGNAL_NDR)]
    if { $signal_rule != "NULL" } {
      foreach net [$block getNets] {
        if { [$net getNonDefaultRule] == $signal_rule && [$net getWire] != "NULL" } {
          lappend nets $net
        }
      }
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
  foreach patch [wire_patches $wire] {
    if { ![llength $layers] || [lindex $patch 0] in $layers } {
      lappend shapes $patch
    }
  }
  return $shapes
}

# The rectangles that the router adds to a wire (its minimum-area patches, RECT in DEF) as
# {layer xmin ymin xmax ymax}: the path iterator of wire_shapes does not return them. Each
# rectangle's offsets are from the point before it, on the layer the decoder is on there.
proc wire_patches { wire } {
  set rects [wire_rects $wire]
  if { ![llength $rects] } {
    return {}
  }
  set patches {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set points [dict create]
  set x ""
  set y ""
  set rect 0
  while { 1 } {
    set op [$dec next]
    if { $op == 12 } {
      break
    }
    switch $op {
      1 - 2 - 3 {
        lassign [dict get $points [$dec getJunctionValue]] x y
      }
      4 - 5 {
        lassign [$dec getPoint] x y
        dict set points [$dec getJunctionId] [list $x $y]
      }
      6 - 7 {
        dict set points [$dec getJunctionId] [list $x $y]
      }
      8 {
        if { $x == "" } {
          utl::error FLW 1005 "wire_patches: a rectangle before any point in [[$wire getNet] getName]"
        }
        lassign [lindex $rects $rect] x0 y0 x1 y1
        incr rect
        lappend patches [list [[$dec getLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  if { $rect != [llength $rects] } {
    utl::error FLW 1006 "wire_patches: [[$wire getNet] getName] has [llength $rects] rectangles in its data and $rect in its decoding"
  }
  return $patches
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
# neither a narrower wire nor a longer one, and the router's own patches in the wire (its
# minimum-area rectangles) are copied as boxes too. Without them the router read the short
# M4 and M5 pieces of the trunk's via stacks 34 to 45 nm shorter than sign-off's routing
# check does, and drew signal wires beside the patched ends; with the patches copied its
# own check marks the trunk's special copies exactly where it marks the ordinary wires.
set ::trunk_kept_wires [dict create]
set ::trunk_kept_guides [dict create]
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
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
        }
        incr boxes
      }
      # The router reads the global routes of every net that has them and stops at a
      # special net's (DRT-0218), which it does not route. They are kept aside and put
      # back after the call: the global router loads the database's routes only when
      # every net has some, and without the trunk's the next stage's estimate on the
      # global routes stopped (EST-0005 on the second threshold-voltage ECO's database).
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
      }
      dict set ::trunk_kept_guides [$net getName] $guides
      $net clearGuides
      # The router dropped the ordinary wires of the special nets in the second timing
      # ECO's run (record "Top: second timing ECO with the clock trunk read at its
      # width"), so the wire is detached from its net for the call and kept aside
      set wire [$net getWire]
      if { $wire == "NULL" } {
        # A trunk net with one pin has no wires (clock_eastnnn_1_net on this top)
        if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
          utl::error FLW 985 "trunk_shapes: trunk net [$net getName] has no wires"
        }
        continue
      }
      $wire detach
      dict set ::trunk_kept_wires [$net getName] $wire
      $net setSpecial
    } else {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      if { [$net getWire] != "NULL" } {
        utl::error FLW 986 "trunk_shapes: trunk net [$net getName] got new wires while it was special"
      }
      if { [dict exists $::trunk_kept_wires [$net getName]] } {
        [dict get $::trunk_kept_wires [$net getName]] attach $net
      }
      if { [dict exists $::trunk_kept_guides [$net getName]] && ![llength [$net getGuides]] } {
        foreach guide [dict get $::trunk_kept_guides [$net getName]] {
          lassign $guide layer via_layer x0 y0 x1 y1 congested
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
      }
    }
  }
  if { $on } {
    puts "trunk_shapes: [llength $trunk] trunk nets special for the router, $boxes boxes copied"
  } else {
    puts "trunk_shapes: [llength $trunk] trunk nets ordinary again"
  }
}

# Global routes from the wires, for each trunk net that has none: a database written by a
# stage before trunk_for_router kept the trunk's global routes has lost them, and the
# global router then loads no net's routes from it. Each wire gives a route on its layer,
# each via one from its lower layer (M2 at the lowest) to its upper one.
proc trunk_guides_from_wires { block trunk } {
  set tech [ord::get_db_tech]
  set lowest [$tech findLayer $::env(MIN_ROUTING_LAYER)]
  set made 0
  foreach net $trunk {
    if { [llength [$net getGuides]] || [$net getWire] == "NULL" } {
      continue
    }
    foreach shape [wire_shapes $net {} 1] {
      if { [lindex $shape 0] == "via" } {
        lassign $shape - via x y
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if { [$bottom getRoutingLevel] < [$lowest getRoutingLevel] } {
          set bottom $lowest
        }
        if { [$top getRoutingLevel] <= [$bottom getRoutingLevel] } {
          continue
        }
        odb::dbGuide_create $net $bottom $top [odb::new_Rect $x $y $x $y] 0
      } else {
        lassign $shape layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if { [$tech_layer getRoutingLevel] < [$lowest getRoutingLevel] } {
          set tech_layer $lowest
        }
        odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      incr made
    }
  }
  puts "trunk_shapes: $made global route boxes made from the wires of trunk nets that had none"
}

# A routed net's wires as text that does not depend on the database: each wire segment as
# {layer xmin ymin xmax ymax}, each via as {via name x y}, sorted
proc wire_signature { net } {
  set items {}
  foreach shape [wire_shapes $net {} 1] {
    if { [lindex $shape 0] == "via" } {
      lassign $shape - via x y
      lappend items [list via [$via getName] $x $y]
    } else {
      lappend items $shape
    }
  }
  return [lsort $items]
}

# Copy the wires of net src (of another database) onto net, which must have none, path by
# path through the wire codec; instances, terminals, layers, vias and the net's rule are
# found again by name
proc copy_wire { src net } {
  if { [$net getWire] != "NULL" } {
    utl::error FLW 1007 "copy_wire: [$net getName] has wires already"
  }
  encode_wire $net [wire_ops [$src getWire]]
}

# A wire's codec operations as a list that holds names, not objects, so that it can be
# encoded again on a net of this or another database: {path layer type rule} for a new
# path ({path - type rule} from a junction, with the junction's index in the list as
# junction), {point x y}, {point_ext x y ext}, {via name} and {tech_via name},
# {rect x0 y0 x1 y1}, {iterm instance pin} and {bterm name}. Each path and point item
# carries at its end the index of the item whose junction it starts from or -1.
proc wire_ops { wire } {
  set net [$wire getNet]
  set ops {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set items [dict create]
  set rects [wire_rects $wire]
  set rect 0
  while { 1 } {
    set op [$dec next]
    if { $op == 12 } {
      break
    }
    switch $op {
      0 - 1 - 2 - 3 {
        set kind [lindex {path junction short virtual} $op]
        set layer [expr {$op == 1 ? "-" : [[$dec getLayer] getName]}]
        set from [expr {$op == 0 ? -1 : [dict get $items [$dec getJunctionValue]]}]
        set rule ""
        if { [$dec peek] == 11 } {
          $dec next
          set rule [[[$dec getRule] getLayer] getName]
        }
        lappend ops [list $kind $layer [$dec getWireType] $rule $from]
      }
      4 {
        dict set items [$dec getJunctionId] [llength $ops]
        lappend ops [list point {*}[$dec getPoint]]
      }
      5 {
        dict set items [$dec getJunctionId] [llength $ops]
        lappend ops [list point_ext {*}[$dec getPoint_ext]]
      }
      6 {
        dict set items [$dec getJunctionId] [llength $ops]
        lappend ops [list via [[$dec getVia] getName]]
      }
      7 {
        dict set items [$dec getJunctionId] [llength $ops]
        lappend ops [list tech_via [[$dec getTechVia] getName]]
      }
      8 {
        # The decoder's getRect has no Tcl form: the k-th rectangle's four offsets are
        # read from the wire's own data
        lappend ops [list rect {*}[lindex $rects $rect]]
        incr rect
      }
      9 {
        set iterm [$dec getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$dec getBTerm] getName]]
      }
      default {
        utl::error FLW 989 "wire_ops: opcode $op not handled in [$net getName]"
      }
    }
  }
  if { $rect != [llength $rects] } {
    utl::error FLW 990 "wire_ops: [$net getName] has [llength $rects] rectangles in its data and $rect in its decoding"
  }
  return $ops
}

# Encode a list from wire_ops as the wire of net, which must have none; a path's rule is
# the net's rule on the path's layer
proc encode_wire { net ops } {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set jids [dict create]
  set i 0
  foreach item $ops {
    switch [lindex $item 0] {
      path - junction - short - virtual {
        lassign $item kind layer_name type rule_layer from
        set args {}
        if { $rule_layer != "" } {
          if { $rule == "NULL" } {
            utl::error FLW 987 "encode_wire: [$net getName] has a rule in its wires and none on the net"
          }
          set layer_rule [$rule getLayerRule [$tech findLayer $rule_layer]]
          if { $layer_rule == "NULL" } {
            utl::error FLW 988 "encode_wire: no layer rule for $rule_layer in [$rule getName]"
          }
          lappend args $layer_rule
        }
        if { $kind != "junction" } {
          set layer [$tech findLayer $layer_name]
        }
        if { $kind != "path" } {
          set jct [dict get $jids $from]
        }
        switch $kind {
          path { $enc newPath $layer $type {*}$args }
          junction { $enc newPath $jct $type {*}$args }
          short { $enc newPathShort $jct $layer $type {*}$args }
          virtual { $enc newPathVirtualWire $jct $layer $type {*}$args }
        }
      }
      point {
        dict set jids $i [$enc addPoint [lindex $item 1] [lindex $item 2]]
      }
      point_ext {
        dict set jids $i [$enc addPoint {*}[lrange $item 1 3]]
      }
      via {
        dict set jids $i [$enc addVia [$block findVia [lindex $item 1]]]
      }
      tech_via {
        dict set jids $i [$enc addTechVia [$tech findVia [lindex $item 1]]]
      }
      rect {
        $enc addRect {*}[lrange $item 1 4]
      }
      iterm {
        $enc addITerm [[$block findInst [lindex $item 1]] findITerm [lindex $item 2]]
      }
      bterm {
        $enc addBTerm [$block findBTerm [lindex $item 1]]
      }
    }
    incr i
  }
  $enc end
}

# The offsets of each rectangle in a wire, in order, from its raw opcodes and data. The
# opcode numbers of a rectangle and of its operands are learnt once from a wire encoded
# here on a net made for it and removed again.
proc wire_rects { wire } {
  if { ![info exists ::wire_rect_codes] } {
    set block [ord::get_db_block]
    set probe [odb::dbNet_create $block lvc_wire_codec_probe]
    set probe_wire [odb::dbWire_create $probe]
    set enc [odb::dbWireEncoder]
    $enc begin $probe_wire
    $enc newPath [[ord::get_db_tech] findLayer M2] ROUTED
    $enc addPoint 0 0
    $enc addRect 11 22 33 44
    $enc end
    set found ""
    set n [$probe_wire length]
    for { set i 0 } { $i + 3 < $n } { incr i } {
      if { [$probe_wire getData $i] == 11 && [$probe_wire getData [expr {$i + 1}]] == 22
           && [$probe_wire getData [expr {$i + 2}]] == 33 && [$probe_wire getData [expr {$i + 3}]] == 44 } {
        set found [list [expr {[$probe_wire getOpcode $i] & 31}] [expr {[$probe_wire getOpcode [expr {$i + 1}]] & 31}]]
      }
    }
    odb::dbNet_destroy $probe
    if { $found == "" } {
      utl::error FLW 995 "wire_rects: no rectangle found in the probe wire"
    }
    set ::wire_rect_codes $found
  }
  lassign $::wire_rect_codes rect_code operand_code
  set rects {}
  set n [$wire length]
  for { set i 0 } { $i < $n } { incr i } {
    if { ([$wire getOpcode $i] & 31) == $rect_code && $i + 3 < $n
         && ([$wire getOpcode [expr {$i + 1}]] & 31) == $operand_code } {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    }
  }
  return $rects
}
