# Macro clock pins on the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the instance that drives a net, or an empty string
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the port or the clock gate that a clock net comes from, through buffers
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return port
    }
    set driver [net_driver $net]
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the leaf buffers of the ungated register tree
set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] == "NULL" } {
    continue
  }
  set driver [net_driver [$clock getNet]]
  if { $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
    dict set leaves [$driver getName] $driver
  }
}
set ungated {}
dict for {name leaf} $leaves {
  if { [clock_source [[$leaf findITerm A] getNet]] == "port" } {
    lappend ungated $leaf
  }
}
if { [llength $::lvc_macro_clock_pins] && ![llength $ungated] } {
  utl::error FLW 941 "macro_clock: the register tree has no ungated leaf buffer"
}

# Give each macro a buffer of its own beside its clock pins, driven one level above the
# nearest register leaf. The two 25 fF pins slow that buffer, and the macro's inputs
# need 50 ps of hold, so the macro is better clocked a little before the registers than
# after them.
set macros [dict create]
foreach entry $::lvc_macro_clock_pins {
  set iterm [lindex $entry 0]
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macros {
  set macro [[lindex $iterms 0] getInst]
  lassign [[lindex $iterms 0] getAvgXY] status pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $ungated {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $nearest == "" || $distance < $best } {
      set nearest $leaf
      set best $distance
    }
  }

  # Stand the buffer in front of the pin edge
  set box [$macro getBBox]
  if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr {[$box xMin] - 2 * $dbu}]
  } else {
    set x [expr {[$box xMax] + $dbu}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$index"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  set tap [[$nearest findITerm A] getNet]
  set parent [net_driver $tap]
  if { $parent != "" && [string match BUF* [[$parent getMaster] getName]] } {
    set tap [[$parent findITerm A] getNet]
  }
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "macro_clock: %s on %s from %s (leaf %.1f um away)" $name [$buffer getName] \
    [$tap getName] [expr {$best / double($dbu)}]]
  incr index
}
puts "macro_clock: [dict size $macros] macros on the register tree, [llength $ungated] ungated leaves"
