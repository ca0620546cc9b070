# Shift-mode hold repair at global route

# The route stage repairs against the functional constraints alone, and the shift repair after the
# clock tree read placement parasitics, so shift hold is repaired once more with the global router's
# parasitics. The session then returns to the functional constraints that the stage writes out.
source [file join [file dirname $::env(TOP_FLOW)] common clock_gates.tcl]
source $::env(TOP_FLOW)/cts_mode.tcl

proc grt_read_mode {sdc} {
  set ::clock_tree_built 1
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_sdc $sdc
  if {[llength [get_clocks -quiet scan_clk]]} {
    free_clock_gates grt
  }
  sta::set_recovery_removal_checks_enabled 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# Repair shift hold
grt_read_mode $::env(TOP_SHIFT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_mode shift
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
report_mode shift

# Return to the functional constraints
grt_read_mode $::env(FLOW_SDC)
report_mode func
