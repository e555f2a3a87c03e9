# Clock insertion bad input: one late flop

# Set the clock wire into one flop of slice 3 to 1 ns, as an open or misrouted branch would
set flop [get_pins {g_slice[3].u_slice/rst$_DFF_P_/CLK}]
set driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects $flop]] {
  if {![$pin is_hierarchical] && [get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
set_assigned_delay -net -from $driver -to $flop 1000
puts "insertion_bad_delay: 1000 ps from [get_full_name $driver] to [get_full_name $flop]"
