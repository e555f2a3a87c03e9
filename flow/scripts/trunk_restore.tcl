# Put back the clock trunk's wires from an earlier database of the same lineage
#
# The second timing ECO's first run (record "Top: second timing ECO with the clock trunk
# read at its width") lost the trunk's ordinary wires in its detailed route, where the
# trunk nets were special; trunk_shapes.tcl now keeps them aside for the call. The trunk
# was not to move in that route, so its wires are those of the database before it. This
# stage copies them from LVC_TRUNK_RESTORE_FROM onto the trunk nets of
# LVC_TRUNK_RESTORE_SOURCE and checks each copy shape by shape against its source.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(LVC_FLOW)/scripts/trunk_shapes.tcl
set source_stage $::env(LVC_TRUNK_RESTORE_SOURCE)
set from_stage $::env(LVC_TRUNK_RESTORE_FROM)
set target_stage $::env(LVC_TRUNK_RESTORE_TARGET)
read_db $::env(RESULTS_DIR)/$source_stage.odb
set block [ord::get_db_block]
set from_db [odb::dbDatabase_create]
odb::read_db $from_db $::env(RESULTS_DIR)/$from_stage.odb
set from_block [[$from_db getChip] getBlock]

set restored 0
set kept 0
foreach net [trunk_nets $block] {
  set name [$net getName]
  set from [$from_block findNet $name]
  if { $from == "NULL" } {
    utl::error FLW 991 "trunk_restore: no net $name in $from_stage"
  }
  if { [$from getWire] == "NULL" } {
    # A trunk net with one pin has no wires in either database
    if { [$net getWire] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      utl::error FLW 996 "trunk_restore: $name has no wires in $from_stage"
    }
    continue
  }
  if { [$net getWire] != "NULL" } {
    # A trunk net that kept its wires must have the same ones
    if { [wire_signature $net] != [wire_signature $from] } {
      utl::error FLW 992 "trunk_restore: $name has wires in $source_stage that differ from $from_stage's"
    }
    incr kept
    continue
  }
  copy_wire $from $net
  if { [wire_signature $net] != [wire_signature $from] } {
    utl::error FLW 993 "trunk_restore: the copy of $name differs from its source in $from_stage"
  }
  incr restored
}
puts "trunk_restore: $restored trunk nets given their wires from $from_stage, $kept kept theirs"

# Every signal net must have wires
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 994 "trunk_restore: $unrouted nets without wires"
}
write_db $::env(RESULTS_DIR)/$target_stage.odb
