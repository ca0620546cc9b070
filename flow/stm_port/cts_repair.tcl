# stm_port timing repair after the clock tree

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
global_connect
detailed_placement
check_placement -verbose
