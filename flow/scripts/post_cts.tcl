# After the clock tree

source $::env(LVC_FLOW)/scripts/macro_clock.tcl

# Estimate again, because the buffers above were added behind the resizer's back and
# insert_buffer refuses stale parasitics (EST-0104)
estimate_parasitics -placement

# Drive the wire from each clock port to its tree root with a buffer at the pin, so that
# the driver outside sees one buffer input instead of the whole wire
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set bterm [$block findBTerm $port]
    if { $bterm == "NULL" } {
      continue
    }
    lassign [$bterm getFirstPinLocation] status x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(LVC_CTS_PORT_BUFFER) \
      -location [list $x $y] -buffer_name ${port}_port_buffer
    puts "post_cts: $port drives its tree through ${port}_port_buffer"
  }
}
detailed_placement

# Read the constraints again with the tree built, so that port budgets count from the
# mean clock arrival. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
