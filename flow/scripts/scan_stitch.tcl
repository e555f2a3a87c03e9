# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCAN_CHAIN_LIMIT)
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Return the single driver of a net, or NULL
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return the centre of an instance
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the synchronizers in the synthesized netlist, whose module names carry their paths
set synchronizers {}
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^module \\?(lvc_sync|lvc_reset_sync)\$[^.]+\.(\S+) } $line -> module path] } {
    lappend synchronizers "$path."
  }
}
close $netlist
puts "scan_stitch: [llength $synchronizers] synchronizer instances"

# Sort the scan flops by clock
set domains [dict create]
set sync_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 931 "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
  set path [string map {/ . \\ {}} [$inst getName]]
  foreach prefix $synchronizers {
    if { [string first $prefix $path] == 0 } {
      dict set sync_flops $inst 1
    }
  }
}

# Open the chain file
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl"
puts $chain_file "# ASAP7 scan flops have only QN, so each flop inverts the shifted data. Column"
puts $chain_file "# 'inverted' is 1 where a flop holds the complement of the bit shifted in at scan_in,"
puts $chain_file "# and scan_out gives the complement of the last flop's content."
puts $chain_file "# chain INDEX CLOCK LENGTH / flop POSITION INVERTED INSTANCE"

# Stitch each clock's chains, given in SCAN_CHAIN_PORTS as clock:first:last
foreach entry $::env(SCAN_CHAIN_PORTS) {
  lassign [split $entry :] clock first last
  if { ![dict exists $domains $clock] } {
    utl::error FLW 932 "scan_stitch: no flops on clock $clock"
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  set chains [expr {$last - $first + 1}]
  set count [llength $flops]
  set length [expr {($count + $chains - 1) / $chains}]
  if { $length > $limit } {
    utl::error FLW 933 "scan_stitch: $count flops on $clock need chains of $length, over $limit"
  }

  # Run the chains along the edge that has the scan ports: horizontal strips for ports on
  # the west or east edge, vertical strips for ports on the south or north edge. Index 1
  # of a located flop is x and index 2 is y.
  set die [$block getDieArea]
  lassign [[$block findBTerm "scan_in\[$first\]"] getFirstPinLocation] status port_x port_y
  if { $port_y < [$die yMin] + $dbu || $port_y > [$die yMax] - $dbu } {
    set across 1
    set along 2
  } else {
    set across 2
    set along 1
  }

  # Order the ports along that edge by their scan_in pins
  set ports {}
  for { set index $first } { $index <= $last } { incr index } {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if { $bterm == "NULL" || [$block findBTerm "scan_out\[$index\]"] == "NULL" } {
      utl::error FLW 934 "scan_stitch: no scan_in/scan_out pair $index"
    }
    lappend ports [concat $index [lrange [$bterm getFirstPinLocation] 1 2]]
  }
  set ports [lsort -integer -index $across $ports]

  # Cut the flops into strips of equal count, one strip a chain
  set located [lmap inst $flops { concat $inst [centre $inst] }]
  set located [lsort -integer -index $across $located]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $located $start $end]

    # Run away from the ports along one half of the strip and back along the other. The
    # halves are split in each 20 um section, so that both reach the far end and the turn
    # stays short.
    set sections [dict create]
    foreach item $strip {
      dict lappend sections [expr {[lindex $item $along] / (20 * $dbu)}] $item
    }
    set outward {}
    set back {}
    foreach section [lsort -integer [dict keys $sections]] {
      set members [lsort -integer -index $across [dict get $sections $section]]
      set half [expr {[llength $members] / 2}]
      lappend outward {*}[lrange $members 0 [expr {$half - 1}]]
      lappend back {*}[lrange $members $half end]
    }
    set outward [lsort -integer -index $along $outward]
    set back [lsort -integer -decreasing -index $along $back]
    if { ($along == 2 && $port_y > [$die yMax] - $dbu) || ($along == 1 && $port_x > [$die xMax] - $dbu) } {
      lassign [list $back $outward] outward back
    }
    set order [lmap item [concat $outward $back] { lindex $item 0 }]

    # End the chain on a flop outside every synchronizer
    for { set tail [expr {[llength $order] - 1}] } { $tail >= 0 } { incr tail -1 } {
      if { ![dict exists $sync_flops [lindex $order $tail]] } {
        break
      }
    }
    if { $tail < 0 } {
      utl::error FLW 935 "scan_stitch: chain of synchronizer flops only"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # Connect scan_in, through a port buffer
    set index [lindex $ports $chain 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      lassign [$scan_in getFirstPinLocation] status x y
      set core [$block getCoreArea]
      set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
      $port_buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $dbu)}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
      $port_buffer setPlacementStatus PLACED
      set source [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$port_buffer findITerm A] connect $net
      [$port_buffer findITerm Y] connect $source
    }

    # Chain the flops, each SI from the QN before it
    puts $chain_file "chain $index $clock [llength $order]"
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $source
      puts $chain_file "flop $position [expr {$position % 2}] [$inst getName]"
      set output [$inst findITerm QN]
      set source [$output getNet]
      if { $source == "NULL" } {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $source
      }
      incr position
    }

    # Drive scan_out from the last flop through a buffer beside it, so that the wire
    # to the port loads no functional net
    lassign [[lindex $order end] getLocation] x y
    set tail_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $tail_buffer setLocation $x $y
    $tail_buffer setPlacementStatus PLACED
    [$tail_buffer findITerm A] connect $source
    set source [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$tail_buffer findITerm Y] connect $source

    # Replace the constant on scan_out, keeping its port buffer
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    set driver [net_driver $net]
    if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $source
    } else {
      $scan_out disconnect
      $scan_out connect $source
    }
  }
  puts "scan_stitch: $count flops on $clock in $chains chains of at most $length"
}
close $chain_file

if { [dict size $domains] > 0 } {
  utl::error FLW 936 "scan_stitch: flops on clocks without scan ports: [dict keys $domains]"
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if { [regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level] } {
    set net [[$inst findITerm [string index $level 0]] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1 } {
      odb::dbInst_destroy $inst
    }
  }
}
