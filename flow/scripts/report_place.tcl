# Placement report

# Read the design in the flow's mode, or in a sign-off mode named by LVC_MODE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(LVC_STAGE)] ? $::env(LVC_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if { [info exists ::env(LVC_MODE)] } {
  set ::env(SIGNOFF_MODE) $::env(LVC_MODE)
  read_sdc $::env(SDC_FILE)
  set title ${stage}_$::env(LVC_MODE)
} else {
  read_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
  set title $stage
}
source [expr {[info exists ::env(LAYER_PARASITICS_FILE)] ? $::env(LAYER_PARASITICS_FILE) : "$::env(PLATFORM_DIR)/setRC.tcl"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/${title}_summary.rpt
set paths $::env(REPORTS_DIR)/${title}_paths.rpt

# Estimate wires from the placement
estimate_parasitics -placement

# Measure utilization as cells with taps, fill left out, plus macros over the core
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  } elseif { [string match TAPCELL* $name] } {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Write the summary
set out [open $report w]
puts $out "$::env(DESIGN_NAME) at $title"
puts $out [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
puts $out [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts $out [format "utilization %.1f%%" $utilization]
dict for {flavour count} $flavours {
  puts $out [format "threshold voltage %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set worst [sta::format_time [sta::worst_slack_cmd max] 1]
set total [sta::format_time [sta::total_negative_slack_cmd max] 1]
puts $out "setup WNS $worst ps, TNS $total ps"
close $out
report_wns -max
report_tns -max

# Write the worst paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 >> $paths
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $paths

# Draw the layout: cells coloured by their top-level module, macros, M5 straps and pins
set shapes $::env(OBJECTS_DIR)/${title}_shapes.txt
set out [open $shapes w]
proc box_line { kind group box dbu } {
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $group [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $out [box_line die - [$block getDieArea] $dbu]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire getTechLayer] != "NULL" && [[$wire getTechLayer] getName] == "M5" } {
          puts $out [box_line strap - $wire $dbu]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    puts $out [box_line macro - [$inst getBBox] $dbu]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set group [regsub {\\?\[.*} [lindex [split [$inst getName] /] 0] {}]
    if { ![string match */* [$inst getName]] } {
      set group $::env(DESIGN_NAME)
    }
    puts $out [box_line cell $group [$inst getBBox] $dbu]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin - $box $dbu]
    }
  }
}
close $out
exec $::env(PYTHON_EXE) $::env(LVC_FLOW)/scripts/layout_image.py $shapes $::env(REPORTS_DIR)/${title}.png >@ stdout

puts [exec cat $report]
