# Back-end stage report

# Read the stage with the committed constraints and the tree built, as sign-off reads it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LVC_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate or extract the wires
if { [string match 4_* $stage] } {
  estimate_parasitics -placement
  set parasitics placement
} elseif { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/$stage.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set parasitics extracted
}
# The constraints after the wires, so that the port budgets count from the register that
# is nearest the mean clock arrival on these wires, as in sign-off
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)

# Measure cells, utilization and threshold voltages
set cell_area 0.0
set other_area 0.0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if { [$master getType] == "BLOCK" || [string match TAPCELL* $name] } {
    set other_area [expr {$other_area + $area}]
  } elseif { ![regexp {^(FILLER|DECAP)} $name] } {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $other_area) / $core_area}]

# Measure insertion, late at SS, at the register and macro clock pins
set sinks [concat [all_registers -clock_pins] \
  [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "is_macro == 1"] -filter "is_clock == 1"]]
set latest 0.0
set latest_pin ""
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  if { $late != "" && $late > $latest } {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
}
if { $latest_pin == "" } {
  utl::error FLW 951 "report_stage: no clock arrival at any register"
}

# Measure the spread of register arrivals at each corner, midway between early and late
source /opt/signoff/sdc.tcl
set spread {}
foreach corner {slow fast} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend spread [format "%s %.1f to %.1f ps, mean %.1f ps" $corner [lindex $times 0] [lindex $times end] $mean]
}

# Count hold misses at FF
set hold_misses 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if { $slack != "" && $slack < 0 } {
    incr hold_misses
  }
}

# Write the summary
set out [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
puts $out "$::env(DESIGN_NAME) at $stage, wires from $parasitics"
puts $out [format "cells %d, %.1f um2; macros and taps %.1f um2; utilization %.1f%%" \
  $cells $cell_area $other_area $utilization]
dict for {flavour count} $flavours {
  puts $out [format "threshold voltage %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $out "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps (SS)"
puts $out "hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
  TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps, $hold_misses register endpoints below zero (FF)"
puts $out [format "insertion %.1f ps late at SS, at %s" $latest $latest_pin]
puts $out "register clock arrivals: [join $spread {; }]"
close $out

# Write the worst paths and the skew
set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} >> $paths
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $paths
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {slew capacitance fanout} >> $paths
report_clock_skew -setup -scenes slow >> $paths
report_clock_skew -hold -scenes fast >> $paths
report_clock_latency -scenes slow >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]

# Draw the layout when asked: cells coloured by their top-level module, macros and pins
if { [info exists ::env(LVC_IMAGE)] } {
  set shapes $::env(OBJECTS_DIR)/${stage}_shapes.txt
  set out [open $shapes w]
  proc box_line { kind group box dbu } {
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $group [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  puts $out [box_line die - [$block getDieArea] $dbu]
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
  exec $::env(PYTHON_EXE) $::env(LVC_FLOW)/scripts/layout_image.py $shapes $::env(REPORTS_DIR)/${stage}.png \
    --size $::env(LVC_IMAGE) >@ stdout
}
