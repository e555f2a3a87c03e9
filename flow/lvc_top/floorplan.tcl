# lvc_top slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices and order them by their index
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lvc_slice" } {
    if { ![regexp {(\d+)\D*$} [$inst getName] -> index] } {
      utl::error FLW 941 "floorplan: slice [$inst getName] has no index"
    }
    lappend slices [list $index $inst]
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 942 "floorplan: found [llength $slices] slices, expected 8"
}
set slices [lsort -integer -index 0 $slices]

# Stack the slices in one column, slice 0 at the south, all in R0
set pitch [expr {[[[lindex $slices 0 1] getMaster] getHeight] / double($dbu) + $::env(LVC_CHANNEL)}]
set x $::env(LVC_WEST_STRIP)
set y $::env(LVC_SOUTH_STRIP)
foreach entry $slices {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "floorplan: slice %d (%s) at (%.3f, %.3f)" [lindex $entry 0] [$inst getName] $x $y]
  set y [expr {$y + $pitch}]
}
