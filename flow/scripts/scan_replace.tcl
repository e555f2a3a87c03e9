# Scan flop replacement

# Run on the synthesized database before any constraints are read. Exceptions that
# name a flop would otherwise lose it when the flop is replaced, and the flow would
# write them out empty.
read_db $::env(RESULTS_DIR)/1_synth.odb

# Swap every plain flop for its scan twin of the same drive and threshold voltage,
# keeping its name and nets. ASAP7's SDFH has only QN, like the DFFHQN that synthesis
# maps to, so function and polarity are unchanged. scan_replace is not used because it
# fails on this platform, and dbInst swapMaster refuses masters with more pins.
set db [ord::get_db]
set block [ord::get_db_block]

# Find the enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 901 "scan_replace: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Collect the flops, and leave a database that has none alone
set flops {}
set strays {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt] } {
    lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_${vt}]
  } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
    lappend strays "[$inst getName] ($master)"
  }
}
if { [llength $flops] == 0 } {
  puts "scan_replace: no plain flops left"
  exit
}
if { [llength $strays] > 0 } {
  utl::error FLW 902 "scan_replace: no scan twin for [llength $strays] flops: [lrange $strays 0 9]"
}

# Replace each flop
set swapped [dict create]
foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 903 "scan_replace: master $twin_name is not loaded"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} [list CLK $clock D $data QN $output SE $scan_enable] {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  dict incr swapped $twin_name
}

# Report
set total 0
dict for {master count} $swapped {
  puts "scan_replace: $count x $master"
  incr total $count
}
puts "scan_replace: $total flops replaced, SE on [$scan_enable getName]"

write_db $::env(RESULTS_DIR)/1_synth.odb
