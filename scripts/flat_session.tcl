# Flat session of both levels

# Read the corner's cells and macros
suppress_msg 1212
sta::set_thread_count $::env(LVC_THREADS)
set mode $::env(SIGNOFF_MODE)
set corner $::env(LVC_CORNER)
foreach library $::env(LVC_LIBS) {
  read_liberty $library
}

# Link the slice's netlist under the top's
foreach netlist $::env(LVC_NETLISTS) {
  read_verilog $netlist
}
link_design lvc_top
set slices [get_cells -filter "ref_name == lvc_slice" *]
if {[llength $slices] != 8} {
  error "flat_session: [llength $slices] instances of lvc_slice, expected 8"
}
puts "flat_session: linked lvc_top with [llength $slices] slices, $mode at $corner"

# Read the top's parasitics, then the slice's once for each instance
read_spef $::env(LVC_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(LVC_SLICE_SPEF)
}

# Count the drivers without parasitics that have loads
# The tree builder's dummy loads drive nothing, and neither does an unused slice input, so
# their drivers are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set listing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * unannotated drivers." $name]} {
    set listing [expr {![string match "* partially *" $name]}]
    continue
  }
  if {!$listing || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend missing $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
puts "flat_session: [llength $missing] loaded drivers have no parasitics, $partial have them for only part of their net"
foreach name [lrange $missing 0 9] {
  puts "flat_session: no parasitics at $name"
}

# Collect the clock sinks: flop clock pins and both clock pins of every macro
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "ram_128x64_1r1w"} {
    dict set sinks $pin flop
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name == ram_128x64_1r1w" *] {
  foreach name {clk0 clk1} {
    dict set sinks [get_pins [get_full_name $macro]/$name] macro
  }
}

# Walk the clk tree from the port
# Buffers, inverters and clock gates are counted on the way, and the walk stops at sinks.
set reached [dict create]
set tree_buffers 0
set tree_gates 0
set queue [list [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0]]
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue vertex]
  set pin [$vertex pin]
  if {[dict exists $seen $pin]} continue
  dict set seen $pin 1
  if {[dict exists $sinks $pin]} {
    dict set reached $pin 1
    continue
  }
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {wire combinational}} continue
    set next [$edge to_pin]
    if {[$edge role] eq "combinational" && ![dict exists $seen $next]} {
      if {[string match ICG* [get_property [get_cells -of_objects $next] ref_name]]} {
        incr tree_gates
      } else {
        incr tree_buffers
      }
    }
    lappend queue [lindex [$next vertices] 0]
  }
  $edges finish
}
puts "flat_session: clk reaches [dict size $reached] sinks through $tree_buffers buffers and $tree_gates gates"

# Refuse propagated clocks without a tree
# An unbuffered clock net of some 95,000 sinks keeps the timer busy for hours and
# means nothing.
if {$::env(LVC_PROPAGATED) && !$tree_buffers} {
  error "flat_session: clk has no tree; time a layout before its clock tree with ideal clocks"
}

# Constrain the mode as sign-off does, with the tree's clocks propagated
# Clock arrivals alone need no pessimism removal, so it is left off to save memory.
if {!$::env(LVC_CRPR)} {
  sta::set_crpr_enabled 0
}
set ::clock_tree_built $::env(LVC_PROPAGATED)
set here [pwd]
cd $::env(LVC_ROOT)
source constraints/lvc_top.sdc
cd $here
if {$::env(LVC_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$::env(LVC_AFTER_SDC) ne ""} {
  puts "flat_session: reading $::env(LVC_AFTER_SDC)"
  source $::env(LVC_AFTER_SDC)
}
puts "flat_session: constraints read"
