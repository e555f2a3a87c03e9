# lvc_top pin placement

source $::env(LVC_FLOW)/scripts/edge_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set centre [expr {($bottom + $top) / 2.0}]

# Put the probe in bit order in the middle 260 um of the west edge, with clk,
# rst_n and probe_valid at the centre and bit 511 at the north end
set middle [list probe_valid clk rst_n]
set north [lreverse [ports {probe_data\[(25[6-9]|2[6-9]\d|[34]\d\d|50\d|51[01])\]}]]
set south [ports {probe_data\[(\d|\d\d|1\d\d|2[0-4]\d|25[0-5])\]}]
place_edge $middle west [expr {$centre + 0.3}] [expr {$centre - 0.3}]
place_edge $north west [expr {$centre + 0.6}] [expr {$centre + 130.0}]
place_edge $south west [expr {$centre - 0.6}] [expr {$centre - 130.0}]

# Put the record and stop outputs at the middle of the east edge
set east [concat [ports {stop_req}] [ports {viol_valid}] [ports {viol_record.*}]]
place_edge $east east [expr {$centre + 50.0}] [expr {$centre - 50.0}]

# Put the scan ports along the south edge from the west corner, one chain's pair beside
# the other and the register port to the east of them. The pairs of slice 7, whose scan
# pins are furthest north, come first and the top's own chains last, so that no wire to a
# slice runs both the whole height and the width of the die.
set scan [list scan_en]
for { set slice 7 } { $slice >= 0 } { incr slice -1 } {
  for { set bit [expr {32 * $slice}] } { $bit < 32 * ($slice + 1) } { incr bit } {
    lappend scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
foreach scan_in [lreverse [ports {scan_in\[(25[6-9]|26\d|27[0-4])\]}]] {
  lappend scan $scan_in [string map {scan_in scan_out} $scan_in]
}
set register [concat [ports {reg_clk}] [ports {reg_rst_n}] [ports {reg_req}] [ports {reg_write}] \
                     [ports {reg_addr.*}] [ports {reg_wdata.*}] [ports {reg_ack}] [ports {reg_rdata.*}]]
set split [expr {$left + ($right - $left) * 0.7}]
place_edge $scan south [expr {$left + 2.0}] $split
place_edge $register south $split [expr {$right - 2.0}]

check_pins_placed
puts "pins: [expr {[llength $middle] + [llength $north] + [llength $south]}] west,\
  [llength $east] east, [expr {[llength $scan] + [llength $register]}] south"
