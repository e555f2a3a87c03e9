# Same-net gaps filled on a routed database, as a stage of its own
#
# The detailed router draws a net under a wide rule (the slew split's 160 nm on M6 and M7)
# with a jog between two tracks 192 nm apart, and leaves 32 nm between the two wide pieces
# of the one net, where the layer's spacing table wants 72 nm beside a wire wider than the
# minimum. It did so at u_reg_bridge/net52467 on two routes in a row (the slew split's and
# the fourth timing ECO's), and none of its iterations mended it. Filling the gap with metal
# of the same net makes the two pieces one shape. For each net under a non-default rule,
# each pair of its wires on a layer of LVC_NOTCH_LAYERS that face each other across a gap
# narrower than LVC_NOTCH_GAP (um), along a run where both are present, gets a patch over
# that run and gap. A net whose wires cannot be read stops the stage.
#
# This does not serve on M6 and M7 as they are: both layers allow rectangles only
# (LEF58_RECTONLY), the two pieces and the patch make a stepped shape, and sign-off's
# routing check marked it four times (Rect_Only/M6) on the fourth timing ECO's final,
# where it had marked the gap once. The stage is out of the default chain (flow.mk).

source $::env(SCRIPTS_DIR)/util.tcl
set source_stage $::env(LVC_NOTCH_SOURCE)
set target_stage $::env(LVC_NOTCH_TARGET)
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gap_limit [expr {round($::env(LVC_NOTCH_GAP) * [$block getDbUnitsPerMicron])}]
set layers $::env(LVC_NOTCH_LAYERS)

# The patches of one net: {layer x0 y0 x1 y1}
proc notch_patches { net layers gap_limit } {
  set tech [ord::get_db_tech]
  set shapes [wire_shapes $net $layers]
  set patches {}
  set n [llength $shapes]
  for { set i 0 } { $i < $n } { incr i } {
    lassign [lindex $shapes $i] la ax0 ay0 ax1 ay1
    for { set j [expr {$i + 1}] } { $j < $n } { incr j } {
      lassign [lindex $shapes $j] lb bx0 by0 bx1 by1
      if { $la != $lb } {
        continue
      }
      if { [[$tech findLayer $la] getDirection] == "HORIZONTAL" } {
        # Facing across y, over a common run in x
        set r0 [expr {max($ax0, $bx0)}]
        set r1 [expr {min($ax1, $bx1)}]
        if { $r1 <= $r0 } {
          continue
        }
        if { $ay1 <= $by0 } {
          set g0 $ay1
          set g1 $by0
        } elseif { $by1 <= $ay0 } {
          set g0 $by1
          set g1 $ay0
        } else {
          continue
        }
        if { $g1 - $g0 > 0 && $g1 - $g0 < $gap_limit } {
          lappend patches [list $la $r0 $g0 $r1 $g1]
        }
      } else {
        set r0 [expr {max($ay0, $by0)}]
        set r1 [expr {min($ay1, $by1)}]
        if { $r1 <= $r0 } {
          continue
        }
        if { $ax1 <= $bx0 } {
          set g0 $ax1
          set g1 $bx0
        } elseif { $bx1 <= $ax0 } {
          set g0 $bx1
          set g1 $ax0
        } else {
          continue
        }
        if { $g1 - $g0 > 0 && $g1 - $g0 < $gap_limit } {
          lappend patches [list $la $g0 $r0 $g1 $r1]
        }
      }
    }
  }
  return [lsort -unique $patches]
}

set filled 0
set nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$net getWire] == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  incr nets
  set patches [notch_patches $net $layers $gap_limit]
  if { ![llength $patches] } {
    continue
  }
  # Each patch as a path of its own at the patch's centre, a rectangle about that point,
  # as the router writes its own patches
  set enc [odb::dbWireEncoder]
  $enc append [$net getWire]
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    $enc newPath $tech_layer ROUTED
    $enc addPoint $cx $cy
    $enc addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    puts [format "notch_fill: %s on %s, %.3f %.3f to %.3f %.3f um" [$net getName] $layer \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    incr filled
  }
  $enc end
}
puts "notch_fill: $filled gaps filled in $nets nets under a non-default rule"

write_db $::env(RESULTS_DIR)/$target_stage.odb
