# Final figures of the routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TOP_FLOW)/clock_figures.tcl
set figures_file $::env(TOP_OUTPUT)
set channel [open $figures_file.partial w]

proc say {line} {
  puts $line
  puts $::channel $line
}

# Time each mode as sign-off reads it, with the scan controls held, and the extracted parasitics read
# for each corner
set flow_dir $::env(TOP_FLOW)
unset ::env(TOP_FLOW)
set ::clock_tree_built 1
# clear_sta drops the port delays, so the constraints helper's record of reference pins goes with them.
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(TOP_SHIFT_SDC)] {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_sdc $sdc
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    say [format "%s %s: setup %s ps (total %s ps), hold %s ps" $mode $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
}

# Clock figures in the functional mode
sta::clear_sta
set ::clock_arrival::referenced {}
read_sdc $::env(FLOW_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_stage final
close $channel
source $flow_dir/clock_report.tcl
set channel [open $figures_file.partial a]

# Cells that hold repair added, and the area
set block [ord::get_db_block]
set holds 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
say [format "hold buffers %d, %.1f um2, %.1f%% of the standard-cell area (%.1f um2)" $holds $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $channel
file rename -force $figures_file.partial $figures_file
