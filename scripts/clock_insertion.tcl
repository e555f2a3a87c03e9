# Clock insertion delay across both levels

source [file join [file dirname [info script]] flat_session.tcl]
set out [open $::env(LVC_REPORT) w]
set period [expr {[get_property [get_clocks clk] period]}]
puts $out "session $mode $corner period [format %.1f $period]"
sta::worst_slack_cmd max

# Leave out the register port's flops
foreach pin [all_registers -clock_pins -rise_clock reg_clk] {
  dict unset sinks $pin
}
puts $out "tree $tree_buffers buffers $tree_gates gates"

# Write each sink's late and early arrival of the rising edge
dict for {pin kind} $sinks {
  set name [get_full_name $pin]
  set level [expr {[string match g_slice* $name] ? "slice" : "top"}]
  if {![dict exists $reached $pin]} {
    puts $out "unclocked $name $kind"
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    puts $out "unclocked $name $kind"
    continue
  }
  puts $out [format "sink %s %s %s late %.1f early %.1f" $name $kind $level \
    [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}

puts $out "end"
close $out
puts "clock_insertion: wrote $::env(LVC_REPORT)"
