# Before the clock tree

# Take the clock pins of the macros named in LVC_CTS_MACROS off their nets. The tree
# builder would otherwise give them a macro tree of their own, clocked well before the
# registers. post_cts.tcl hangs them on the register tree.
set ::lvc_macro_clock_pins {}
if { [info exists ::env(LVC_CTS_MACROS)] } {
  foreach master $::env(LVC_CTS_MACROS) {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] \
                   -filter "is_clock == 1"] {
      set iterm [sta::sta_to_db_pin $pin]
      lappend ::lvc_macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "pre_cts: took [llength $::lvc_macro_clock_pins] macro clock pins off their nets"

# Give every clock gate the master named in LVC_CTS_GATE. An ICGx1 drives its first
# tree buffer about 40 ps slower, and the tree builder then delays the whole
# register tree by that much to balance the gated registers.
if { [info exists ::env(LVC_CTS_GATE)] } {
  set gate [[ord::get_db] findMaster $::env(LVC_CTS_GATE)]
  if { $gate == "NULL" } {
    utl::error FLW 942 "pre_cts: no master $::env(LVC_CTS_GATE)"
  }
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] != $gate } {
      $inst swapMaster $gate
      incr swapped
    }
  }
  detailed_placement
  puts "pre_cts: $swapped clock gates now $::env(LVC_CTS_GATE)"
}
