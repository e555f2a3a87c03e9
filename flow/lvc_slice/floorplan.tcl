# lvc_slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the memories
set memories [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ram_128x64_1r1w" } {
    continue
  }
  if { ![regexp {u_unit(\d+)_(tag|queue)_mem[./](?:.*[./])?u_macro$} [$inst getName] -> unit kind] } {
    utl::error FLW 911 "floorplan: memory [$inst getName] belongs to no unit"
  }
  dict set memories $unit $kind $inst
}
if { [dict size $memories] != 4 } {
  utl::error FLW 912 "floorplan: found memories of [dict size $memories] units, expected 4"
}
set master [[dict get $memories 0 tag] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Split the logic into three bands of equal width: the west band with unit 0, units 1
# and 2, unit 3 with the report path. Units 0 and 1 stand back to back between the
# first two bands with their pins facing outward, and units 2 and 3 likewise.
set logic_width [expr {$core_right - $core_left - 4 * $macro_width}]
set band [expr {$logic_width / 3.0}]

# Keep macro edges on the site grid and on the M5 tracks (0.054 and 0.048 um)
set grid 0.432
proc snap { value grid } {
  return [expr {round($value / $grid) * $grid}]
}
set pair_west [snap [expr {$core_left + $band}] $grid]
set pair_east [snap [expr {$core_left + 2 * $band + 2 * $macro_width}] $grid]
set columns [dict create \
  0 [list $pair_west R0] \
  1 [list [expr {$pair_west + $macro_width}] MY] \
  2 [list $pair_east R0] \
  3 [list [expr {$pair_east + $macro_width}] MY]]

# Place tag memories flush with the north edge and age queues flush with the south edge
dict for {unit column} $columns {
  lassign $column x orientation
  foreach {kind y} [list tag [expr {$core_top - $macro_height}] queue $core_bottom] {
    set inst [dict get $memories $unit $kind]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: unit %d %s memory at (%.3f, %.3f) %s" $unit $kind $x $y $orientation]
  }
}

# Halve the cell density in front of the pin edges, so that hold buffers and pin access
# have room
set pin_channel 6.0
foreach {x_pins side} [list $pair_west west [expr {$pair_west + 2 * $macro_width}] east \
                          $pair_east west [expr {$pair_east + 2 * $macro_width}] east] {
  set x_outer [expr {$side == "west" ? $x_pins - $pin_channel : $x_pins + $pin_channel}]
  foreach {y_low y_high} [list $core_bottom [expr {$core_bottom + $macro_height}] \
                            [expr {$core_top - $macro_height}] $core_top] {
    create_blockage -region [list [expr {min($x_pins, $x_outer)}] $y_low \
                                  [expr {max($x_pins, $x_outer)}] $y_high] -max_density 50
  }
}

# Thin out the middle band between each pair's memories, which carries every
# west-to-east route because the macros block M1 to M4
foreach x_pair [list $pair_west $pair_east] {
  create_blockage -region [list $x_pair [expr {$core_bottom + $macro_height}] \
                                [expr {$x_pair + 2 * $macro_width}] [expr {$core_top - $macro_height}]] \
    -max_density 40
}
