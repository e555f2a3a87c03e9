# lvc_slice pin placement

source $::env(LVC_FLOW)/scripts/edge_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set centre [expr {($bottom + $top) / 2.0}]
set margin 2.0

# Order the west edge as the data arrives: clk, rst_n and the beat valid at the
# centre, the vector in bit order with bit 511 at the north end and the predicate
# bits beside the centre, and the register, BIST, drain and scan ports at the south
# end, where they come from the top's south strip.
set middle [list bcast_valid clk rst_n]
set north [concat [lreverse [ports {bcast_pred\[(1[6-9]|2\d|3[01])\]}]] \
                  [lreverse [ports {bcast_vector\[(25[6-9]|2[6-9]\d|[34]\d\d|50\d|51[01])\]}]]]
set south [concat [ports {bcast_pred\[([0-9]|1[0-5])\]}] \
                  [ports {bcast_vector\[(\d|\d\d|1\d\d|2[0-4]\d|25[0-5])\]}] \
                  [ports {cfg_.*}] [ports {bist_.*}] [ports {ctl_.*}] \
                  [ports {scan_en}] [ports {scan_in.*}] [ports {scan_out.*}]]
place_edge $middle west [expr {$centre + 0.2}] [expr {$centre - 0.2}]
place_edge $north west [expr {$centre + 0.4}] [expr {$top - $margin}]
place_edge $south west [expr {$centre - 0.4}] [expr {$bottom + $margin}]

# Put the report port at the middle of the east edge and the event flags either side
set third [expr {($top - $bottom) / 3.0}]
set east_north [concat [ports {evt_trigger.*}] [ports {evt_discharge.*}]]
set east_middle [concat [ports {rpt_ready}] [ports {rpt_valid}] [ports {rpt_record.*}]]
set east_south [concat [ports {evt_violation.*}] [ports {evt_overdue.*}]]
place_edge $east_north east [expr {$top - $third}] [expr {$top - $margin}]
place_edge $east_middle east [expr {$top - $third}] [expr {$bottom + $third}]
place_edge $east_south east [expr {$bottom + $third}] [expr {$bottom + $margin}]

check_pins_placed
puts "pins: [expr {[llength $middle] + [llength $north] + [llength $south]}] west,\
  [expr {[llength $east_north] + [llength $east_middle] + [llength $east_south]}] east"
