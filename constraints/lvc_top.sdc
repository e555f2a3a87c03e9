# lvc_top constraints

# Select the mode
# The flow leaves SIGNOFF_MODE unset and times func with scan_en and the collar select
# free, so that repair also sees the shift and March paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func bist shift}} {
  error "lvc_top.sdc: SIGNOFF_MODE must be func, bist or shift, not '$mode'"
}

# Find the registers that capture a pin
# Returns {output_pin parity} for each register reached through buffers and gates,
# where parity 1 means the output carries the complement of the pin. ASAP7 flops
# store D and drive QN as its complement.
proc capture_registers {start_pins} {
  set data_pins [dict create]
  foreach pin [all_registers -data_pins] {
    dict set data_pins $pin 1
  }
  set found {}
  set seen [dict create]
  set queue {}
  foreach pin $start_pins {
    lappend queue [list $pin 0]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item pin parity
    if {[dict exists $seen $pin]} {
      if {[dict get $seen $pin] != $parity} {
        error "capture_registers: [get_full_name $pin] is reached with both polarities"
      }
      continue
    }
    dict set seen $pin $parity
    if {[$pin is_hierarchical]} {
      foreach inner [get_pins -of_objects [[$pin term] net]] {
        lappend queue [list $inner $parity]
      }
      continue
    }
    if {[dict exists $data_pins $pin]} {
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        set inverted [string match {*N} [get_property $output lib_pin_name]]
        lappend found [list $output [expr {$parity ^ $inverted}]]
      }
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {wire combinational}} continue
        switch [$edge sense] {
          positive_unate { set step 0 }
          negative_unate { set step 1 }
          default { error "capture_registers: no fixed polarity through [get_full_name [$edge to_pin]]" }
        }
        lappend queue [list [$edge to_pin] [expr {$parity ^ $step}]]
      }
      $edges finish
    }
  }
  return $found
}

# Find registers by instance path
# Levels in the pattern are separated by /, which also matches the . of a netlist
# that synthesis flattened.
proc registers_named {pattern} {
  set leaf "*[lindex [split $pattern /] end]"
  set path [string map {/ ?} $pattern]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers $cell 1
  }
  set found {}
  foreach cell [get_cells -quiet -hierarchical $leaf] {
    if {[dict exists $registers $cell] && [string match $path [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "lvc_top.sdc: no register matches $pattern"
  }
  return $found
}

# Clocks
set clock_period [expr {$mode eq "shift" ? 10000 : 1000}]
set reg_clock_period [expr {$mode eq "shift" ? 10000 : 4000}]
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period $reg_clock_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs 10% each way, because their abstract gives one set of figures for
# every corner. A top that reads the slices as macros has none.
set sram [get_lib_cells -quiet */ram_128x64_1r1w]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.10 $sram
}

# Hold the test controls for the mode
if {$mode in {func bist}} {
  # Hold scan_en low, because func and bist time capture and March cycles and never a shift.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold scan_en high, because shift times only the chains.
  set_case_analysis 1 [get_ports scan_en]
}

# A slice read as a macro has no inner pins. Its view gives bist_select only the arcs of
# the input register, and the collar paths behind it are held by the slice's own
# constraints in its func and bist modes.
if {$mode in {func bist}} {
  set select [expr {$mode eq "bist"}]
  foreach slice [get_cells -quiet -filter "ref_name == lvc_slice" *] {
    if {[$slice is_leaf]} continue
    set registers [capture_registers [list [$slice find_pin bist_select]]]
    if {![llength $registers]} {
      error "lvc_top.sdc: no register captures bist_select in [get_full_name $slice]"
    }
    foreach register $registers {
      lassign $register pin parity
      # Hold the collar select (the bist_select input register of the slice) at functional
      # in func and at BIST in bist, so that each mode times only its own inputs to the macros.
      set_case_analysis [expr {$select ^ $parity}] $pin
    }
  }
}

# Drive and load the ports
# Views are written with LVC_CLOCK_DRIVER=0, because a timing model would otherwise
# count the clock port's driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(LVC_CLOCK_DRIVER)] || $::env(LVC_CLOCK_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Probe input on clk, west edge
set_input_delay {*}$outside -max 400 [get_ports {probe_valid probe_data*}]
set_input_delay {*}$outside -min 0 [get_ports {probe_valid probe_data*}]

# Violation and stop outputs on clk, east edge
set_output_delay {*}$outside -max 500 [get_ports {viol_* stop_req}]
set_output_delay {*}$outside -min 0 [get_ports {viol_* stop_req}]

# Register port on reg_clk, south edge
set_input_delay {*}$reg_outside -max 1800 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 1800 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Reset pins
# rst_n and reg_rst_n are asynchronous and enter only two-flop synchronizers (reg_rst_n
# one in each domain). Their input delays give the paths a start clock, and the bound
# below replaces the clock period on every path from them.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]
# Bound the reset pins to one clk period into their synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Drop hold on the reset pins, because the synchronizers resolve any arrival time.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register handshake between reg_clk and clk
# The clocks are asynchronous. Each crossing is bounded to one clk period, the shortest
# time from a change to its use behind a two-flop synchronizer, and keeps no hold check.
set request_sync [registers_named u_reg_bridge/u_request_sync/first_stage*]
set held_request [registers_named u_reg_port/request_*]
set ack_sync [registers_named u_reg_port/u_ack_sync/first_stage*]
set held_answer [registers_named u_reg_bridge/response_data*]
set reset_state_sync [registers_named u_reg_port/u_clk_reset_sync/first_stage*]

# Bound the request into its clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# Drop hold on the request into its synchronizer, which resolves any arrival time.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Bound the held write, address and data, which clk captures only after the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Drop hold on the held request, which stays stable until the acknowledge.
set_false_path -hold -from $held_request -to [get_clocks clk]

# Bound the acknowledge into its reg_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# Drop hold on the acknowledge into its synchronizer, which resolves any arrival time.
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Bound the held read data, which reg_clk takes only after the synchronized acknowledge.
set_max_delay 1000 -ignore_clock_latency -from $held_answer -to [get_clocks reg_clk]
# Drop hold on the held read data, which stays stable while the acknowledge is high.
set_false_path -hold -from $held_answer -to [get_clocks reg_clk]

# Bound the clk domain's reset state (the slice reset register) into its reg_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $reset_state_sync
# Drop hold on the reset state into its synchronizer, which resolves any arrival time.
set_false_path -hold -from [get_clocks clk] -to $reset_state_sync

# Scan ports
# In shift the chains leave 30% of the 10 ns cycle outside the top each way. In func and
# bist the ports carry no data: scan_en is low, so no flop takes scan_in, and scan_out is
# sampled only by the next shift. They keep their delays there with 5% of the cycle
# outside, the clock to output of a register at the pin, and their hold checks; their
# setup checks are false (below). Bits 0 to 273 are clk chains and bit 274 is the reg_clk
# chain.
set scan_inputs {}
set scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[string match {*\[274\]} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}
set scan_share [expr {$mode eq "shift" ? 0.3 : 0.05}]
set scan_budget [expr {$scan_share * $clock_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set reg_scan_budget [expr {$scan_share * $reg_clock_period}]
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[274]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[274]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[274]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[274]}]

# Setup of the scan ports outside shift. The ports are for shift alone, at 100 MHz in the
# statement of work. scripts/scan_ports.py proves on the final netlists of both levels that
# each scan_in bit reaches only scan data inputs (SI of scan flops, scan_in of a slice)
# through buffers and inverters, and that every flop so reached, and every slice, takes its
# scan enable from scan_en through buffers with no inversion: with scan_en low, which func
# and bist hold, no flop takes scan_in. It proves too that each scan_out bit is driven only
# by the last flop of one chain (or a slice's scan_out) through buffers and inverters; the
# tester strobes it only in shift cycles, which shift times at 10 ns. The flow's own mode
# times func and takes the same exception.
if {$mode in {flow func bist}} {
  # False setup from the scan inputs outside shift: scan_en low keeps them from every flop.
  set_false_path -setup -from [get_ports {scan_in*}]
  # False setup to the scan outputs outside shift: only shift cycles strobe them.
  set_false_path -setup -to [get_ports {scan_out*}]
}

# Scan enable in the flow
# The flow leaves scan_en free so that repair sees the shift paths, and every sign-off mode
# holds it constant.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # Bound scan_en to half a 10 ns shift cycle, because it changes only between the last
  # shift and the capture pulses, and the test program holds it for a shift cycle there.
  set_max_delay 5000 -from [get_ports scan_en]
}
