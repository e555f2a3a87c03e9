# lvc_top clock balance and timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count from the
# mean clock arrival. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster $::env(LVC_DELAY_BUFFER)]

# Read the slice's own insertion from its view. The late mean of its registers lies midway
# between the latest and the earliest, the earliest taken from the early derate (0.95) to
# the late one (1.05) of the constraints.
set view [open $::env(LVC_SLICE_VIEWS)/lvc_slice_SS.lib]
set text [read $view]
close $view
set slice_insertion {}
foreach kind {min max} {
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 972 "post_cts: no ${kind}_clock_tree_path rise in the slice view"
  }
  lappend slice_insertion $value
}
lassign $slice_insertion slice_earliest slice_latest
set ::slice_mean [expr {($slice_earliest * 1.05 / 0.95 + $slice_latest) / 2.0}]
puts [format "post_cts: slice insertion %.1f to %.1f ps, late mean %.1f ps" $slice_earliest $slice_latest $::slice_mean]

# Return the trunk tap that a clock pin hangs from, through the trees and clock gates. The
# tree builder clones a tap that drives clock gates (clone_1_clock_tap_...), and a clone
# is a branch of its own.
proc clock_branch { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [regexp {^(clone_[0-9]+_)?clock_tap_} [$driver getName]] } {
      return [$driver getName]
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# Measure the late mean arrival at SS of each tap's registers, and of each slice's
# registers from its clock pin and its own insertion
proc measure { } {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [get_property $pin arrival_max_rise]
    if { [[$inst getMaster] getName] == "lvc_slice" } {
      dict set branches [$inst getName] [list [expr {$time + $::slice_mean}]]
      continue
    }
    set tap [clock_branch $iterm]
    if { $tap != "" } {
      dict lappend branches $tap $time
    }
  }
  set means [dict create]
  dict for {name times} $branches {
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Delay a branch by a number of buffers in front of its tap buffer or slice clock pin
set ::delay_index 0
proc delay_branch { name count } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set iterm [expr {[[$inst getMaster] getName] == "lvc_slice" ? [$inst findITerm clk] : [$inst findITerm A]}]
  lassign [$iterm getAvgXY] status x y
  for { set step 0 } { $step < $count } { incr step } {
    set buffer [odb::dbInst_create $block $::delay_master clock_delay_$::delay_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_delay_${::delay_index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr ::delay_index
  }
}

# Delay every branch to the latest slice, in two rounds: the first from a guess of one
# buffer's delay, the second from the delay that the first round gave. The slices set the
# target, because their registers come last on the longest trunk branches and the
# insertion limit holds there. A tap that is later still is left as it is and reported.
set step_delay $::env(LVC_DELAY_STEP)
for { set round 1 } { $round <= 2 } { incr round } {
  set means [measure]
  if { $round == 1 } {
    dict for {name mean} $means {
      puts [format "post_cts: before delays %-28s %.1f ps" $name $mean]
    }
  }
  set target [tcl::mathfunc::max {*}[lmap {name mean} $means {
    expr {[regexp {^(clone_[0-9]+_)?clock_tap_} $name] ? 0.0 : $mean}
  }]]
  set added 0
  set counts [dict create]
  dict for {name mean} $means {
    set count [expr {int(floor(($target - $mean) / $step_delay))}]
    if { $count > 0 } {
      dict set counts $name $count
      delay_branch $name $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  set after [measure]
  if { $added } {
    set gained 0.0
    set steps 0
    dict for {name count} $counts {
      set gained [expr {$gained + [dict get $after $name] - [dict get $means $name]}]
      incr steps $count
    }
    set step_delay [expr {max(5.0, $gained / $steps)}]
  }
  set values [dict values $after]
  puts [format "post_cts: round %d added %d delay buffers; branches %.1f to %.1f ps, step %.1f ps" \
    $round $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $step_delay]
}
dict for {name mean} [measure] {
  puts [format "post_cts: %-28s %.1f ps%s" $name $mean [expr {$mean > $target + $step_delay ? " (later than the slices)" : ""}]]
}

# Save the balanced tree before repair when snapshots are asked for
if { $::env(CTS_SNAPSHOTS) } {
  write_db $::env(RESULTS_DIR)/4_1_balanced.odb
}

# Keep the tree as balanced: repair would otherwise clone the taps and move registers
# off the trees below them
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setDoNotTouch 1
        incr held
      }
    }
  }
}
puts "post_cts: $held clock tree cells held from repair"

# Repair setup and hold, then legalize with the reach of the placement stage. Hold takes
# about 10,000 buffers, mostly on scan paths between the strips, where the trunk's wires
# and the tap delay cells scale apart at FF, so the resizer's cap of 20% of the cells as
# buffers is raised.
repair_timing_helper -max_buffer_percent 40
detailed_placement -max_displacement [list $::env(LVC_PLACE_REACH) $::env(LVC_PLACE_REACH)]
check_placement -verbose
report_wns -max
report_tns -max
report_worst_slack -min
