# lvc_top before the clock tree

set level [file dirname [file normalize [info script]]]
source $level/bridge_place.tcl
source $level/clock_trunk.tcl
