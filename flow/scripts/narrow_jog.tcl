# Same-net gaps on a routed database mended by narrowing one of the two pieces, as a stage
# of its own
#
# The detailed router draws a net under a wide rule (the slew split's 160 nm on M6 and M7)
# with a jog between two tracks 192 nm apart and leaves 32 nm between the two wide pieces of
# the one net, where the layer's spacing table wants 72 nm beside a wire wider than the
# minimum. It did so at u_reg_bridge/net52467 on three routes in a row, and none of its
# iterations mended it; a fill between the pieces breaks the rectangles-only rule of M6 and
# M7 (record "Top: fourth timing ECO on the sign-off markers, and a notch fill").
#
# For each net under a non-default rule, each pair of its wires on a layer of
# LVC_NARROW_LAYERS that face each other across a gap narrower than LVC_NARROW_GAP (um),
# along a run where both are present, has the shorter of the two drawn at the layer's own
# width: the rule is taken off the one path that draws it, which must hold that one segment
# and nothing else, and its ends extend by half the layer's width. The narrowed piece
# keeps its centre line and vias, so
# connectivity does not change; the gap must then be at least LVC_NARROW_GAP, or the stage
# stops. Every edited wire is read back through the codec and must match what was written.
# A gap that a via's pad or another wire of the net fills is not one. A gap that a router
# patch is part of, or a piece that no single path draws, stops the stage.

source $::env(SCRIPTS_DIR)/util.tcl
set source_stage $::env(LVC_NARROW_SOURCE)
set target_stage $::env(LVC_NARROW_TARGET)
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gap_limit [expr {round($::env(LVC_NARROW_GAP) * [$block getDbUnitsPerMicron])}]
set layers $::env(LVC_NARROW_LAYERS)

# The gap between two boxes of one layer facing each other across the layer's cross
# direction over a common run, or "" when they do not face each other
proc facing_gap { tech a b } {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if { $la != $lb } {
    return ""
  }
  if { [[$tech findLayer $la] getDirection] == "HORIZONTAL" } {
    lassign [list $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1] ar0 ac0 ar1 ac1 br0 bc0 br1 bc1
  } else {
    lassign [list $ay0 $ax0 $ay1 $ax1 $by0 $bx0 $by1 $bx1] ar0 ac0 ar1 ac1 br0 bc0 br1 bc1
  }
  if { min($ar1, $br1) <= max($ar0, $br0) } {
    return ""
  }
  if { $ac1 <= $bc0 } {
    return [expr {$bc0 - $ac1}]
  } elseif { $bc1 <= $ac0 } {
    return [expr {$ac0 - $bc1}]
  }
  return ""
}

# The region between two facing boxes: the common run by the gap
proc gap_region { tech a b } {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if { [[$tech findLayer $la] getDirection] == "HORIZONTAL" } {
    return [list $la [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
      [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
  }
  return [list $la [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
    [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
}

# The boxes of a net's vias on the given layers, as {layer xmin ymin xmax ymax}
proc via_metal { net layers } {
  set boxes {}
  foreach shape [wire_shapes $net {} 1] {
    if { [lindex $shape 0] != "via" } {
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer in $layers } {
        lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# Whether one of the boxes covers the region whole
proc covered { region boxes } {
  lassign $region l x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bl bx0 by0 bx1 by1
    if { $bl == $l && $bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1 } {
      return 1
    }
  }
  return 0
}

# Pairs of shapes of one net under the gap limit whose gap no other metal of the net
# (a wire, a router patch or a via's pad) fills: {a b gap}
proc narrow_gaps { tech shapes layers gap_limit { metal {} } } {
  set gaps {}
  set n [llength $shapes]
  for { set i 0 } { $i < $n } { incr i } {
    set a [lindex $shapes $i]
    if { [lindex $a 0] ni $layers } {
      continue
    }
    for { set j [expr {$i + 1}] } { $j < $n } { incr j } {
      set b [lindex $shapes $j]
      set gap [facing_gap $tech $a $b]
      if { $gap != "" && $gap > 0 && $gap < $gap_limit
           && ![covered [gap_region $tech $a $b] [concat $shapes $metal]] } {
        lappend gaps [list $a $b $gap]
      }
    }
  }
  return $gaps
}

# The box that a one-segment path of the given layer and width draws between two point
# items of wire_ops: the segment extended at each end by the point's own extension or by
# half the width
proc segment_box { layer width p q } {
  set h [expr {$width / 2}]
  lassign $p - px py pe
  lassign $q - qx qy qe
  set pe [expr {$pe == "" ? $h : $pe}]
  set qe [expr {$qe == "" ? $h : $qe}]
  if { $py == $qy } {
    lassign [expr {$px <= $qx ? [list $px $pe $qx $qe] : [list $qx $qe $px $pe]}] x0 e0 x1 e1
    return [list $layer [expr {$x0 - $e0}] [expr {$py - $h}] [expr {$x1 + $e1}] [expr {$py + $h}]]
  }
  lassign [expr {$py <= $qy ? [list $py $pe $qy $qe] : [list $qy $qe $py $pe]}] y0 e0 y1 e1
  return [list $layer [expr {$px - $h}] [expr {$y0 - $e0}] [expr {$px + $h}] [expr {$y1 + $e1}]]
}

# The index in ops of the path item that draws box as its one segment under the net's
# rule, or -1
proc path_of_box { net ops box } {
  set rule [$net getNonDefaultRule]
  set tech [ord::get_db_tech]
  set n [llength $ops]
  for { set i 0 } { $i < $n } { incr i } {
    lassign [lindex $ops $i] kind layer - rule_layer from
    if { $kind != "path" || $rule_layer != [lindex $box 0] || $layer != $rule_layer } {
      continue
    }
    # Exactly two points and then the next path or the end
    set p [lindex $ops [expr {$i + 1}]]
    set q [lindex $ops [expr {$i + 2}]]
    set next [lindex [lindex $ops [expr {$i + 3}]] 0]
    if { [lindex $p 0] ni {point point_ext} || [lindex $q 0] ni {point point_ext}
         || !($next == "" || $next in {path junction short virtual}) } {
      continue
    }
    set width [[$rule getLayerRule [$tech findLayer $layer]] getWidth]
    if { [segment_box $layer $width $p $q] == $box } {
      return $i
    }
  }
  return -1
}

set narrowed 0
set nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$net getWire] == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr nets
  set shapes [wire_shapes $net $layers]
  set gaps [narrow_gaps $tech $shapes $layers $gap_limit [via_metal $net $layers]]
  if { ![llength $gaps] } {
    continue
  }
  set patches [wire_patches [$net getWire]]
  set ops [wire_ops [$net getWire]]
  set edited {}
  foreach gap $gaps {
    lassign $gap a b width_gap
    if { $a in $patches || $b in $patches } {
      utl::error FLW 1008 "narrow_jog: a router patch is in the gap of [$net getName] ($a, $b)"
    }
    # The shorter piece, along the layer's direction
    set horizontal [expr {[[$tech findLayer [lindex $a 0]] getDirection] == "HORIZONTAL"}]
    set length_a [expr {$horizontal ? [lindex $a 3] - [lindex $a 1] : [lindex $a 4] - [lindex $a 2]}]
    set length_b [expr {$horizontal ? [lindex $b 3] - [lindex $b 1] : [lindex $b 4] - [lindex $b 2]}]
    if { $length_b < $length_a } {
      lassign [list $b $a] a b
    }
    set index [path_of_box $net $ops $a]
    if { $index < 0 } {
      utl::error FLW 1009 "narrow_jog: no one-segment path of [$net getName] draws $a"
    }
    # The path without its rule, its two points with the extension of the layer's width
    set layer [lindex $a 0]
    set width [[$tech findLayer $layer] getWidth]
    lset ops $index [lreplace [lindex $ops $index] 3 3 ""]
    foreach k [list [expr {$index + 1}] [expr {$index + 2}]] {
      lassign [lindex $ops $k] kind x y
      lset ops $k [expr {$kind == "point" ? [list point $x $y] : [list point_ext $x $y [expr {$width / 2}]]}]
    }
    set narrow [segment_box $layer $width [lindex $ops [expr {$index + 1}]] [lindex $ops [expr {$index + 2}]]]
    set new_gap [facing_gap $tech $narrow $b]
    if { $new_gap == "" || $new_gap < $gap_limit } {
      utl::error FLW 1010 "narrow_jog: [$net getName] narrowed at $a still leaves $new_gap to $b"
    }
    puts [format "narrow_jog: %s on %s, %.3f %.3f to %.3f %.3f um at the layer's width, gap %d nm to %d nm" \
      [$net getName] $layer {*}[lmap v [lrange $narrow 1 4] {expr {$v / 1000.0}}] $width_gap $new_gap]
    lappend edited $index
    incr narrowed
  }
  odb::dbWire_destroy [$net getWire]
  encode_wire $net $ops
  if { [wire_ops [$net getWire]] != $ops } {
    utl::error FLW 1011 "narrow_jog: the wire of [$net getName] does not read back as written"
  }
  set left [narrow_gaps $tech [wire_shapes $net $layers] $layers $gap_limit [via_metal $net $layers]]
  if { [llength $left] } {
    utl::error FLW 1012 "narrow_jog: [$net getName] still has gaps under the limit: $left"
  }
}
puts "narrow_jog: $narrowed pieces narrowed in $nets nets under a non-default rule"

write_db $::env(RESULTS_DIR)/$target_stage.odb
