# lvc_top timing repair after placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note where each cell stands before the wire buffering
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Buffer every wire longer than 150 um, since the scan, configuration and event wires
# run the height of the die, and repair_design alone buffers them only for slew.
estimate_parasitics -placement
repair_design -max_wire_length 150 -verbose

# Legalize before timing repair, with the reach of LVC_PLACE_REACH. Buffers on wires that
# cross a slice land over it, up to 120 um from the nearest row, beyond the default 27 um.
set placed [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
detailed_placement -max_displacement [list $::env(LVC_PLACE_REACH) $::env(LVC_PLACE_REACH)]

# Remove the new buffers that legalization moved more than 20 um. They stood over a
# slice, and in the strip beside it they only chain up with their neighbours.
set stranded {}
dict for {name location} $placed {
  set inst [$block findInst $name]
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  if { abs($new_x - $x) + abs($new_y - $y) > 20 * $dbu } {
    lappend stranded $inst
  }
}
puts "post_resize: [dict size $placed] wire buffers, [llength $stranded] moved off a slice"
if { [llength $stranded] } {
  set count [llength [$block getInsts]]
  remove_buffers {*}[lmap inst $stranded { $inst getName }]
  if { $count - [llength [$block getInsts]] > [llength $stranded] } {
    utl::error FLW 961 "post_resize: remove_buffers took more than the [llength $stranded] buffers named"
  }
}
estimate_parasitics -placement

# Repair setup before the tree on the legal placement, so that the long synchronous
# reset, scan and configuration nets are buffered for delay
repair_timing -setup -verbose
report_wns -max
report_tns -max
