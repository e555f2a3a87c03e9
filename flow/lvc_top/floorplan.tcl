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

# Fence the record merge, the event counters and the stop logic into the east strip, so
# that the counters stand beside the slices' event pins and not in the crowded west
# strip. A column of 3 um beside the slices stays outside the fence for the buffers of
# the event and report wires and for the clock trunk.
set top_slice [lindex $slices end 1]
set bottom_slice [lindex $slices 0 1]
set core [$block getCoreArea]
set fence_left [expr {[[$bottom_slice getBBox] xMax] + round(($::env(MACRO_ROWS_HALO_X) + 3.024) * $dbu)}]
set fence_bottom [expr {[[$bottom_slice getBBox] yMax]}]
set fence_top [expr {[[$top_slice getBBox] yMin]}]
set region [odb::dbRegion_create $block east_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $fence_bottom [$core xMax] $fence_top
set group [odb::dbGroup_create $region east_strip]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^(u_report_merge|u_event_counters|u_stop_logic)/} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
puts [format "floorplan: %d cells fenced in the east strip, x %.3f to %.3f, y %.3f to %.3f um" $members \
  [expr {$fence_left / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {$fence_bottom / double($dbu)}] [expr {$fence_top / double($dbu)}]]

# Fence the register port and its reset synchronizer into the south strip under the
# register pins, so that the reg_clk tree stays in one place. The fence starts on a site
# edge, since the detailed placer checks fences by whole sites.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set fence_left [expr {[$core xMin] + int(ceil(([[$block getDieArea] xMax] * 0.7 - [$core xMin]) / $site_width)) * $site_width}]
set fence_top [expr {[[$bottom_slice getBBox] yMin] - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set region [odb::dbRegion_create $block south_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left [$core yMin] [$core xMax] $fence_top
set group [odb::dbGroup_create $region south_strip]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^(u_reg_port|u_reg_reset_sync)/} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
puts [format "floorplan: %d cells fenced in the south strip, x %.3f to %.3f, y %.3f to %.3f um" $members \
  [expr {$fence_left / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {$fence_top / double($dbu)}]]
