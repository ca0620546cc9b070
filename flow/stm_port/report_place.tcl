# stm_port placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PORT_REPORT_ODB)] 3_place.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and Vt
set cells 0
set tap_cells 0
set flavors {}
set kinds {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    incr tap_cells
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  dict incr flavors [lindex [split $name _] end]
  foreach {pattern kind} {SDF* scan_flop DFF* flop ASYNC_DFF* flop DLL* lockup_latch ICG* clock_gate BUF* buffer INV* inverter} {
    if {[string match $pattern $name]} {
      dict incr kinds $kind
      break
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

puts "stm_port report: database $::env(PORT_REPORT_ODB)"
puts [format "stm_port report: die %.3f x %.3f um, core %.1f um2" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts [format "stm_port report: %d cells and %d taps, %.1f um2, utilization %.1f%%" \
  $cells $tap_cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
dict for {flavor count} $flavors {
  puts [format "stm_port report: Vt %-4s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
dict for {kind count} $kinds {
  puts [format "stm_port report: %-13s %6d" $kind $count]
}

# Time each mode at both corners, with the constraints as sign-off reads them,
# and with propagated clocks once the tree is built
set ::clock_tree_built [expr {[string index [file tail $::env(PORT_REPORT_ODB)] 0] >= 4}]
foreach mode {func shift} {
  # Clear the constraints, and the reference pins that the arrival procedure
  # noted for the delays just cleared
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  unset -nocomplain ::env(PORT_FLOW)
  read_sdc $::env(PORT_ROOT)/constraints/stm_port.$mode.sdc
  estimate_parasitics -placement
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst [worst_slack -$side -scene $scene]
      set total [total_negative_slack -$side -scene $scene]
      puts [format "stm_port report: %-5s %-4s %-5s WNS %9.2f ps  TNS %11.2f ps" \
        $mode $scene [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  if {$mode eq "func"} {
    # List the worst setup paths with their ends and cell count
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 30 -sort_by_slack] {
      set cells [expr {([llength [get_property $path points]] - 1) / 2}]
      puts [format "stm_port report: path %8.2f ps  %3d cells  %s -> %s" [get_property $path slack] $cells \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  } else {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end
    report_checks -path_delay min -scenes fast -digits 1
  }
}
