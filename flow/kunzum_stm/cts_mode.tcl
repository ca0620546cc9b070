# Timing repair by mode against the built tree

# Count the cells that hold repair adds
proc hold_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Read a mode's constraints against the built tree
# With both corners loaded, the timer gives clk_atb and atb_clk the slow corner's latency up to the
# divider at the fast corner too, which shows hold misses into them of up to 150 ps that neither
# corner has alone. Hold into those clocks is then left out of repair, here and in the later stages,
# whose constraints come from this session. A session with the fast corner alone repairs it.
proc read_mode {sdc} {
  set ::clock_tree_built 1
  sta::clear_sta
  read_sdc $sdc
  if {[llength $::env(CORNERS)] > 1 && ![llength [get_clocks -quiet scan_clk]]} {
    set divided [get_clocks {clk_atb atb_clk}]
    set_false_path -hold -to $divided
  }
  if {[llength [get_clocks -quiet scan_clk]]} {
    free_clock_gates cts
  }
  sta::set_recovery_removal_checks_enabled 1
  set_dont_use $::env(DONT_USE_CELLS)
  # Free the HB delay cells, which the platform's list bars with every xp cell: a 76 ps miss at each of
  # the 484 AXI inputs otherwise takes about eight buffers.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  estimate_parasitics -placement
}

proc report_mode {mode} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s %s setup %s ps, hold %s ps" $mode $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}

# Line up the other roots with the clk_fab registers in shift mode
# scan_clk enters each root through its mux's scan input, which only this mode uses. Delay buffers there
# bring the clk_apb registers and the partitions' clk_clus pins to the scan_clk mean at the registers,
# and the forwarded atb_clk to no earlier than that mean, without touching the functional clocks.
# Otherwise every APB, AXI and ATB output leaves before the mean and needs hold buffers on its data.
proc line_up_scan_inputs {} {
  set mean [mean_clock_arrival scan_clk slow]
  foreach name {u_apb_mux u_clus_mux0 u_clus_mux1 u_clus_mux2 u_clus_mux3} {
    set mux [find_inst $name/u_cell]
    set sinks [sinks_behind [[$mux getFirstOutput] getNet]]
    if {[string match u_clus_mux* $name]} {
      set sinks [list [get_pins u_port[string index $name end]/clk_clus]]
    }
    set ::scan_sinks $sinks
    delay_to_aim [list [$mux findITerm A1]] $mean {lindex [arrival_spread $::scan_sinks scan_clk slow] 2} \
      "$name scan_clk sinks"
  }
  set mux [find_inst u_atb_mux/u_cell]
  delay_to_aim [list [$mux findITerm A1]] 10.0 {atb_clk_hold} "atb_clk hold in shift"
}

proc atb_clk_hold {} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -to [get_ports atb_clk] -path_delay min -scenes $corner] 0]
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# A session can read one mode only: the sign-off helper refuses to replace an input delay that has a
# reference pin, because OpenSTA crashes after deleting one. The stage therefore ends in sessions of
# this script: shift, functional hold at the fast corner, then functional at both corners.
if {[info exists ::env(TOP_REPAIR_MODE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(TOP_REPAIR_INPUT) 3_place.sdc
  source $::env(TOP_FLOW)/clock_figures.tcl
  source $::env(TOP_FLOW)/clock_edits.tcl
  source [file join [file dirname $::env(TOP_FLOW)] common clock_gates.tcl]
  set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
  set before [hold_buffers]

  # Repair hold in shift mode
  if {$::env(TOP_REPAIR_MODE) eq "shift"} {
    read_mode $::env(TOP_SHIFT_SDC)
    report_mode shift
    line_up_scan_inputs
    report_mode shift
    repair_timing_helper -hold
    report_mode shift
  }

  # Repair hold in the functional mode at the fast corner alone
  if {$::env(TOP_REPAIR_MODE) eq "hold"} {
    read_mode $::env(FLOW_SDC)
    report_mode func
    repair_timing_helper -hold
    report_mode func
  }

  # Repair setup and hold in the functional mode again
  if {$::env(TOP_REPAIR_MODE) eq "func"} {
    read_mode $::env(FLOW_SDC)
    report_mode func
    repair_timing_helper -setup
    repair_timing_helper -hold
    report_mode func
  }
  puts "cts: [expr {[hold_buffers] - $before}] hold buffers for the $::env(TOP_REPAIR_MODE) mode"

  detailed_placement
  check_placement -verbose
  global_connect
  orfs_write_db $::env(TOP_OUTPUT)
  if {$::env(TOP_REPAIR_MODE) eq "func"} {
    orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
  }
}
