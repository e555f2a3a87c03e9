# Threshold voltage ECO on the routed database

# Read the routed stage with the committed constraints and the tree built
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_stage [expr {[info exists ::env(LVC_ECO_SOURCE)] ? $::env(LVC_ECO_SOURCE) : "5_route"}]
set target_stage [expr {[info exists ::env(LVC_ECO_TARGET)] ? $::env(LVC_ECO_TARGET) : "5_4_eco"}]
read_db $::env(RESULTS_DIR)/$source_stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the routed wires from the stage report's extraction. Extracting here would drop the
# router's patches from the database that this script writes.
set spef $::env(OBJECTS_DIR)/$source_stage.spef
if { ![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/$source_stage.odb] } {
  utl::error FLW 961 "eco: no extraction of $source_stage newer than its database; run its stage report first"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The constraints after the wires: the port budgets count from the register nearest the
# mean clock arrival, and that register is chosen when the constraints are read. Read
# before the wires, the choice on the timing ECO's final fell on u_reg_file/pred_rdata[67]
# where sign-off chose u_event_counters/u_triggers/value[24], and the probe inputs' hold
# misses stayed hidden from the flow (-16.1 ps in sign-off, +2.8 ps in the flow's report).
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

proc report_state { when } {
  puts "eco: $when, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    [sta::max_slew_violation_count] slew misses"
}
report_state before

# Only threshold voltages change, and never on the clock tree. The three flavours share every footprint, pin and
# obstruction, so the routed wires stay valid and no cell moves. Cells that need new
# placement or wires would send the router back over the whole block, where it stops on
# pins of untouched nets (DRT-1231).
set flavours {SL L R}
proc swap_flavour { inst step } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
      return 0
    }
  }
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavour] } {
    return 0
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
  if { $master == "NULL" } {
    return 0
  }
  $inst swapMaster $master
  puts "eco: [$inst getName] $name to [$master getName]"
  return 1
}

# Build the global router's grid first, because every swap reaches its callbacks, which
# crash without one (addDirtyNet). In incremental mode they strip the detailed wires of
# each net on a swapped cell instead, so the router runs once in full; that only renews the
# guides.
source $::env(FASTROUTE_TCL)
global_route

# Speed up the drivers of nets over the slew limit, a flavour a round, where hold allows
# it. One round (R to L) left 47 pins over the limit at SS on the first timing ECO's
# final, long repeater nets that its detailed route drew again with more capacitance; the
# second round takes their drivers on to SL.
for { set round 0 } { $round < 2 } { incr round } {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set swapped 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set hold [get_property $driver slack_min]
      if { $hold != "" && $hold < 2 * $::env(LVC_ECO_HOLD_MARGIN) } {
        continue
      }
      incr swapped [swap_flavour [sta::sta_to_db_inst [$driver instance]] -1]
    }
  }
  puts "eco: slew round $round, $swapped drivers made faster"
  if { !$swapped } {
    break
  }
}

# Speed up the gates of paths short of setup, where hold allows it. The resizer's own swap
# is not used, because it strips the wires of the nets on every cell that it swaps.
proc path_gates { delay margin } {
  set gates [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      if { [get_property $pin direction] == "output" && ![get_property $pin is_port] } {
        dict set gates [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $gates]
}
for { set round 0 } { $round < 10 } { incr round } {
  set sped 0
  foreach name [path_gates max $::env(LVC_ECO_SETUP_MARGIN)] {
    set pin [get_pins $name]
    set inst [$pin instance]
    if { [regexp {^(ICG|DHL|DLL)} [get_property $inst ref_name]] } {
      continue
    }
    set hold [get_property $pin slack_min]
    if { $hold == "" || $hold < 2 * $::env(LVC_ECO_HOLD_MARGIN) } {
      continue
    }
    incr sped [swap_flavour [sta::sta_to_db_inst $inst] -1]
  }
  puts "eco: setup round $round sped $sped gates"
  if { !$sped } {
    break
  }
}

# Slow the gates of paths short of hold, where setup allows it. The gates are collected
# before any swap, because a swap invalidates the found paths.
for { set round 0 } { $round < 5 } { incr round } {
  set slowed 0
  foreach name [path_gates min $::env(LVC_ECO_HOLD_MARGIN)] {
    set pin [get_pins $name]
    set inst [$pin instance]
    if { [regexp {^(ICG|DHL|DLL)} [get_property $inst ref_name]] } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup == "" || $setup < 3 * $::env(LVC_ECO_SETUP_MARGIN) } {
      continue
    }
    incr slowed [swap_flavour [sta::sta_to_db_inst $inst] 1]
  }
  puts "eco: hold round $round slowed $slowed gates"
  if { !$slowed } {
    break
  }
}
report_state after

# Check that every signal net kept its wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
if { $unrouted } {
  utl::error FLW 962 "eco: $unrouted nets lost their wires"
}

# Tie every supply pin, the clock tree's and the fillers' too
source $::env(LVC_FLOW)/scripts/connect_supplies.tcl

# Write the database and its constraints
write_db $::env(RESULTS_DIR)/$target_stage.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$target_stage.sdc
