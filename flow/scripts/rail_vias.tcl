# Via stacks from the M2 rails up to the M5 straps where the grid left none, on a routed
# database, as a stage of its own
#
# The slice's grid joins each M2 rail to each M5 strap of its net that crosses it, through a
# stack of V2, V3 and V4 arrays. On the VSS rails at y = 33.48 and 85.32 um, which lie on the
# upper edge of the memories' grid halo (the memory rows' top plus 1.08 um), pdngen drew no
# stack at 20 straps each, and the current of the cells along those rails ran up to 10 um
# through the 18 nm rail to the next stack: the slice's worst static drop, 5.98 mV on VSS at
# clkbuf_3_4_0_clk_regs (151.254, 33.48 um), is on that rail.
#
# For each supply net, each crossing of an M2 rail and an M5 strap with no V2 array at its
# centre gets a copy of the net's own stack at another crossing (the same vias), unless a
# shape of another net (a wire, a via, a cell's pin or obstruction) on M2 to M5 or their cuts
# comes within LVC_RAIL_VIA_CLEARANCE (um) of a via's shapes on that layer. The router's check
# then runs on a box round each row of new stacks, and a marker within 0.5 um of one stops the
# stage, as do more than LVC_RAIL_VIA_BLOCKED_MAX crossings left without a stack.

source $::env(SCRIPTS_DIR)/util.tcl
set source_stage $::env(LVC_RAIL_VIA_SOURCE)
set target_stage $::env(LVC_RAIL_VIA_TARGET)
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(LVC_RAIL_VIA_CLEARANCE) * $dbu)}]
set stack_layers {M2 V2 M3 V3 M4 V4 M5}

proc via_of { sbox } {
  return [expr {[$sbox getTechVia] != "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
}

# A via's shapes at a point, as {layer xmin ymin xmax ymax}
proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Rails, straps and V2 centres of each supply net, and the crossings without a stack
set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set rails {}
  set straps {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        dict lappend stacks [list $cx $cy] [via_of $sbox]
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer == "M2" } {
        lappend rails [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif { $layer == "M5" } {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  # The net's own stack: the vias at a crossing that has a V2 array, lowest first
  set template {}
  foreach point [dict keys $stacks] {
    set vias [dict get $stacks $point]
    set lower [lmap via $vias {[$via getBottomLayer] getName}]
    if { "M2" in $lower && "M3" in $lower && "M4" in $lower && [llength $vias] == 3 } {
      set template [lsort -command { apply {{a b} {
        expr {[[$a getBottomLayer] getRoutingLevel] - [[$b getBottomLayer] getRoutingLevel]}
      }} } $vias]
      break
    }
  }
  set missing 0
  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    set cx [expr {($sx0 + $sx1) / 2}]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set cy [expr {($ry0 + $ry1) / 2}]
      if { $cx <= $rx0 || $cx >= $rx1 || $cy <= $sy0 || $cy >= $sy1 } {
        continue
      }
      set has_v2 0
      if { [dict exists $stacks [list $cx $cy]] } {
        foreach via [dict get $stacks [list $cx $cy]] {
          if { [[$via getBottomLayer] getName] == "M2" } {
            set has_v2 1
          }
        }
      }
      if { !$has_v2 } {
        if { ![llength $template] } {
          utl::error FLW 1013 "rail_vias: [$net getName] has crossings without a stack and no complete stack to copy"
        }
        lappend crossings [list $net $cx $cy $template]
        incr missing
      }
    }
  }
  puts "rail_vias: [$net getName]: [llength $rails] rail pieces, [llength $straps] straps, $missing crossings without a stack"
}

# Shapes of everything else near the crossings, on the stack's layers
set near [expr {$dbu}]
proc near_any { box crossings near } {
  lassign $box - x0 y0 x1 y1
  foreach crossing $crossings {
    lassign $crossing - cx cy
    if { $x1 > $cx - $near && $x0 < $cx + $near && $y1 > $cy - $near && $y0 < $cy + $near } {
      return 1
    }
  }
  return 0
}
# A box of an instance's master in the block's coordinates, for the orientations that rows
# give (the master's origin at its lower left corner)
proc master_to_block { inst box } {
  set ibox [$inst getBBox]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { lassign [list $x0 $y0 $x1 $y1] a0 b0 a1 b1 }
    MX { lassign [list $x0 [expr {$h - $y1}] $x1 [expr {$h - $y0}]] a0 b0 a1 b1 }
    MY { lassign [list [expr {$w - $x1}] $y0 [expr {$w - $x0}] $y1] a0 b0 a1 b1 }
    R180 { lassign [list [expr {$w - $x1}] [expr {$h - $y1}] [expr {$w - $x0}] [expr {$h - $y0}]] a0 b0 a1 b1 }
    default {
      utl::error FLW 1017 "rail_vias: [$inst getName] is placed [$inst getOrient], which this stage does not read"
    }
  }
  return [list [expr {[$ibox xMin] + $a0}] [expr {[$ibox yMin] + $b0}] [expr {[$ibox xMin] + $a1}] [expr {[$ibox yMin] + $b1}]]
}

set others {}
if { [llength $crossings] } {
  foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [wire_shapes $net $stack_layers 1] {
      if { [lindex $shape 0] == "via" } {
        lassign $shape - via x y
        set boxes [via_boxes $via $x $y]
      } else {
        set boxes [list $shape]
      }
      foreach box $boxes {
        if { [lindex $box 0] in $stack_layers && [near_any $box $crossings $near] } {
          lappend others [list $name $box]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set boxes [via_boxes [via_of $sbox] [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
            [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        } else {
          set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
        foreach box $boxes {
          if { [lindex $box 0] in $stack_layers && [near_any $box $crossings $near] } {
            lappend others [list $name $box]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if { ![near_any [list - [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]] $crossings $near] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [expr {$net == "NULL" ? "-" : [$net getName]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if { $layer == "NULL" || [$layer getName] ni $stack_layers } {
            continue
          }
          lappend others [list $name [list [$layer getName] {*}[master_to_block $inst $geometry]]]
        }
      }
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if { $layer == "NULL" || [$layer getName] ni $stack_layers } {
        continue
      }
      lappend others [list "obstruction of [$inst getName]" [list [$layer getName] {*}[master_to_block $inst $obstruction]]]
    }
  }
}

# Add each stack that clears everything else
set added {}
set blocked 0
foreach crossing $crossings {
  lassign $crossing net cx cy template
  set name [$net getName]
  set hit ""
  foreach via $template {
    foreach box [via_boxes $via $cx $cy] {
      lassign $box layer x0 y0 x1 y1
      foreach other $others {
        lassign $other other_name other_box
        if { $other_name == $name } {
          continue
        }
        lassign $other_box other_layer ox0 oy0 ox1 oy1
        if { $other_layer == $layer && $ox1 > $x0 - $clearance && $ox0 < $x1 + $clearance
             && $oy1 > $y0 - $clearance && $oy0 < $y1 + $clearance } {
          set hit "$other_name on $layer"
          break
        }
      }
      if { $hit != "" } {
        break
      }
    }
    if { $hit != "" } {
      break
    }
  }
  set where [format "%.3f %.3f um" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  if { $hit != "" } {
    puts "rail_vias: $name at $where blocked by $hit"
    incr blocked
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach via $template {
    odb::dbSBox_create $swire $via $cx $cy STRIPE
  }
  lappend added [list $cx $cy]
  puts "rail_vias: $name at $where, [join [lmap via $template {$via getName}] {, }]"
}
puts "rail_vias: [llength $added] stacks added, $blocked blocked"
if { $blocked > $::env(LVC_RAIL_VIA_BLOCKED_MAX) } {
  utl::error FLW 1014 "rail_vias: $blocked crossings left without a stack, over the $::env(LVC_RAIL_VIA_BLOCKED_MAX) allowed"
}

# The router's check on a box round each row of new stacks
set rows [dict create]
foreach point $added {
  lassign $point x y
  dict lappend rows $y $x
}
set markers 0
set half [expr {$dbu / 2}]
dict for {y xs} $rows {
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $dbu}] [expr {$y - $dbu}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $dbu}] [expr {$y + $dbu}]]
  set report $::env(REPORTS_DIR)/${target_stage}_drc_$y.rpt
  drt::check_drc -box $box -output_file $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - mx0 my0 mx1 my1] } {
      foreach x $xs {
        if { $mx1 * $dbu > $x - $half && $mx0 * $dbu < $x + $half
             && $my1 * $dbu > $y - $half && $my0 * $dbu < $y + $half } {
          puts "rail_vias: marker near the stack at $x $y: $line"
          incr markers
          break
        }
      }
    } elseif { [string match "*bbox*" $line] } {
      utl::error FLW 1015 "rail_vias: a line of the router's check not read: $line"
    }
  }
  close $file
}
if { $markers } {
  utl::error FLW 1016 "rail_vias: the router's check marks $markers places within 0.5 um of a new stack"
}
puts "rail_vias: the router's check marks nothing within 0.5 um of the [llength $added] new stacks"

write_db $::env(RESULTS_DIR)/$target_stage.odb
