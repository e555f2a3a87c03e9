# Level views for flat timing

# Read the level with the slow corner's cells, since the estimate needs a timing graph
set odb $::env(LVC_ODB)
set out $::env(LVC_OUT)
foreach library $::env(LVC_LIBS) {
  read_liberty $library
}
read_db $odb
source $::env(LVC_RC)
set block [ord::get_db_block]
puts "level_views: [$block getName] from $odb, [llength [$block getInsts]] instances"

# Write the netlist without cells that have no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# Extract a routed level, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  puts "level_views: extracting $routed routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LVC_RCX_RULES)
  write_spef $out/parasitics/SS.spef
} else {
  puts "level_views: no routed net, estimating from the placement"
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
}

# Write the same figures for the fast corner
# The platform has one set of extraction rules and one set of layer figures.
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "level_views: wrote $out/layout/final.v, $out/parasitics/SS.spef and FF.spef"
