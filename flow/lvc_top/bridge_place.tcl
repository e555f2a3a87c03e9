# lvc_top register bridge synchronizers

# Global placement splits the bridge's two-flop synchronizers: the first stage stands by
# the register port in the south strip and the second up to 270 um away, and the
# synchronized request then runs back to the state machine in the west strip before it
# enables the 49 capture registers. Gather both synchronizers beside the state machine,
# where their outputs are used. The held request into the first stage has a bound of one
# clk period and is repaired after the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seed_pattern {^(u_reg_bridge/u_request_sync/|u_handshake_reset_sync/)}

proc is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc net_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the anchor, the middle of the state registers
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [regexp {^u_reg_bridge/state} [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if { ![llength $xs] } {
  utl::error FLW 981 "bridge_place: no state register in u_reg_bridge"
}
set anchor_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set anchor_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

# Collect the synchronizers' cells and the buffers between them
set moved [dict create]
set buffers {}
foreach inst [$block getInsts] {
  if { [regexp $seed_pattern [$inst getName]] } {
    if { [is_buffer $inst] } {
      lappend buffers $inst
    } else {
      dict set moved [$inst getName] $inst
    }
  }
}
if { [dict size $moved] < 4 } {
  utl::error FLW 982 "bridge_place: found [dict size $moved] synchronizer cells, expected at least 4"
}

# Remove a buffer only where every load and the driver of its tree stay together
set stale {}
foreach buffer $buffers {
  set driver [net_driver_inst [[$buffer findITerm A] getNet]]
  set together [expr {$driver != "" && [dict exists $moved [$driver getName]]}]
  foreach load [[[$buffer findITerm Y] getNet] getITerms] {
    if { [$load isInputSignal] && ![dict exists $moved [[$load getInst] getName]] } {
      set together 0
    }
  }
  if { $together } {
    lappend stale [$buffer getName]
  }
}

# Place the cells in a column beside the anchor for the legalizer to spread
set index 0
dict for {name inst} $moved {
  $inst setLocation $anchor_x [expr {$anchor_y + round(($index - [dict size $moved] / 2) * 0.27 * $dbu)}]
  incr index
}
puts [format "bridge_place: %d synchronizer cells moved to (%.1f, %.1f) um, %d buffers between them removed" \
  [dict size $moved] [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [llength $stale]]
if { [llength $stale] } {
  set count [llength [$block getInsts]]
  remove_buffers {*}$stale
  if { $count - [llength [$block getInsts]] > [llength $stale] } {
    utl::error FLW 983 "bridge_place: remove_buffers took more than the [llength $stale] buffers named"
  }
}
detailed_placement -max_displacement [list $::env(LVC_PLACE_REACH) $::env(LVC_PLACE_REACH)]
check_placement
