# lvc_top slice abstract before detailed routing

# Route against the slice's current abstract. The top is placed and its tree built on the
# slice views of its placement, and a slice built again since then can bring a LEF with
# other obstructions (a routed slice moved its M1 to M5 blockage 72 nm south). Masters in
# the database cannot lose obstructions, so the current LEF is read as a library of its
# own and the slices are swapped to it. Its pins must be the same.
set db [ord::get_db]
set block [ord::get_db_block]
set current $::env(OBJECTS_DIR)/lvc_slice_current.lef
file copy -force $::env(LVC_SLICE_VIEWS)/lvc_slice.lef $current

proc obstruction_boxes { master } {
  lsort [lmap box [$master getObstructions] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

set slices [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "lvc_slice" ? $inst : [continue]}
}]
set placed [[lindex $slices 0] getMaster]
set library [$db findLib lvc_slice_current]
if { $library == "NULL" } {
  read_lef -library $current
  set library [$db findLib lvc_slice_current]
}
set master [$library findMaster lvc_slice]

# Swap the slices to the current abstract even when its obstructions are the same. pdngen
# finds the slices' macro grid by master name, and took the unused master of the library
# read above: the grid before global routing then had no straps or cuts on the slices, and
# every slice's supply pins were left open on the route from it.
set same [expr {[obstruction_boxes $master] == [obstruction_boxes $placed]}]
if { $placed == $master } {
  puts "slice_abstract: the slices are on the current abstract"
} else {
  foreach inst $slices {
    if { ![$inst swapMaster $master] } {
      utl::error FLW 991 "slice_abstract: [$inst getName] does not take the current abstract, whose pins differ"
    }
  }
  puts "slice_abstract: [llength $slices] slices swapped to the abstract in $::env(LVC_SLICE_VIEWS),\
    [expr {$same ? {with the same obstructions} : {with other obstructions}}]"
  # The old master stays until top-final (single_master.tcl): destroyed here, it left the
  # timing engine's Liberty cell pointing at it, and the resizer stopped (ORD-2008).
}

# Cut the core grid's M5 straps back to the slices' edges, for a global route saved before
# regrid.tcl did so
source $::env(LVC_LEVEL_DIR)/trim_grid.tcl
