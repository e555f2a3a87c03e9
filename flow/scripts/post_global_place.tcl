# After global placement

source $::env(LVC_FLOW)/scripts/scan_stitch.tcl

# Remove the partial blockages, which only steer global placement. The detailed
# placer takes the taps and end caps inside them for cells outside the rows (DPL-0033).
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "post_global_place: removed $removed partial blockages"

# Remove the fences, which only steer global placement. Repair, hold and clock buffers
# join no fence, and the detailed placer would push every one of them out of its fence.
set fences 0
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr fences
}
puts "post_global_place: removed $fences fences"
