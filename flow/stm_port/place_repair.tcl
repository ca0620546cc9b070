# stm_port timing repair at placement

# Read the constraints again: the chains and their lockup latches came after
# the floorplan wrote its copy.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(PORT_PLACE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
report_worst_slack -max
report_tns

# Join the repair's new cells to the supplies
global_connect
