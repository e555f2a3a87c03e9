# lvc_top timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets count from the
# mean clock arrival. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LVC_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold, then legalize with the reach of the placement stage
repair_timing_helper
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
report_wns -max
report_tns -max
report_worst_slack -min
