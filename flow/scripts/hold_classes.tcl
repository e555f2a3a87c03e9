# Hold misses of a stage, sorted by kind: where each path starts (an input port group, a
# register, a block's output), what it ends on (a data, scan data or scan enable input, a
# block's input) and how much of the miss is clock skew (capture clock later than launch).
# A reading aid for choosing where hold is repaired; it decides nothing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(LVC_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# The wires as the stage report reads them: its extraction where it wrote one
if { [string match 4_* $stage] } {
  estimate_parasitics -placement
} elseif { [string match 5_1_* $stage] } {
  estimate_parasitics -global_routing
} else {
  set spef $::env(OBJECTS_DIR)/$stage.spef
  if { ![file exists $spef] } {
    utl::error FLW 981 "hold_classes: no extraction $spef; run the stage report first"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)

# Every endpoint below the margin, its worst path
set margin [expr {[info exists ::env(LVC_HOLD_CLASS_MARGIN)] ? $::env(LVC_HOLD_CLASS_MARGIN) : 0}]
set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1]
if { ![llength $paths] } {
  puts "hold_classes: $stage, no hold path below $margin ps at the fast corner"
  return
}

proc pin_kind { pin } {
  if { [get_property $pin is_port] } {
    set name [get_full_name $pin]
    regsub {\[.*$} $name {} base
    return "port $base"
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  regsub {\[.*$} $port {} port
  if { [string match *SDF* $ref] } {
    return "scan flop $port"
  }
  if { [string match *DFF* $ref] || [string match *DHL* $ref] || [string match *DLL* $ref] } {
    return "flop $port"
  }
  if { [string match ICG* $ref] } {
    return "clock gate $port"
  }
  return "$ref $port"
}

set classes [dict create]
set taps [dict create]
set count 0
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  # The capture clock's arrival less the launch clock's, at the fast corner: the launch
  # clock's arrival is that of the path's first point, a register's clock pin (for a
  # path from a port, its input delay)
  set first [lindex [get_property $path points] 0]
  set skew [expr {[$path target_clk_delay] * 1e12 - [get_property $first arrival]}]
  set key [list [pin_kind $start] [pin_kind $end]]
  if { ![dict exists $classes $key] } {
    dict set classes $key [list 0 1e9 0.0 0.0]
  }
  lassign [dict get $classes $key] n worst skew_sum slack_sum
  dict set classes $key [list [incr n] [expr {min($worst, $slack)}] \
    [expr {$skew_sum + $skew}] [expr {$slack_sum + $slack}]]
  # The capture register's clock net, where it has a CLK pin
  set net "(none)"
  if { ![get_property $end is_port] } {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if { [llength $clock_pin] } {
      set net [get_full_name [get_nets -of_objects $clock_pin]]
    }
  }
  dict lappend taps $net $slack
  incr count
}
puts "hold_classes: $stage, $count endpoints below $margin ps at the fast corner"
puts [format "%-34s %-28s %6s %9s %9s %9s" start end count worst mean skew]
foreach {key entry} [lsort -stride 2 -decreasing -integer -index {1 0} $classes] {
  lassign $key start end
  lassign $entry n worst skew_sum slack_sum
  puts [format "%-34s %-28s %6d %9.1f %9.1f %9.1f" $start $end $n $worst \
    [expr {$slack_sum / $n}] [expr {$skew_sum / $n}]]
}

# The capture clock nets with the most misses
puts [format "%-60s %6s %9s %9s" "capture clock net" count worst mean]
set rows {}
dict for {net slacks} $taps {
  lappend rows [list $net [llength $slacks] [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 19] {
  puts [format "%-60s %6d %9.1f %9.1f" {*}$row]
}
