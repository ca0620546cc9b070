# Global route of the placed top, before the clock tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Find pin access, then route with congestion allowed so that the map is written
# A pin without an access point stops the script here (DRT-0073).
pin_access
set ::top_congestion $::env(REPORTS_DIR)/congestion.rpt
file delete $::top_congestion
utl::teeStringBegin
global_route -congestion_report_file $::top_congestion -allow_congestion -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing

# Take the overflow from the router's final table; the map file can hold gcells from before its
# last iterations
set final [string range $route_log [string last "Final congestion report" $route_log] end]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $final -> \
    peak_horizontal peak_vertical overflow]} {
  utl::error FLW 920 "no final congestion table in the router's output"
}

# Report the figures and the picture with the map
set ::top_stage grt
source $::env(TOP_FLOW)/report.tcl

# Sort the overflowing gcells of the map by where they lie: at an SRAM pin edge, in the west strip,
# elsewhere. Entries with a usage of 65535 and no net are left out, because they are no demand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {1 << 30}]
set sram_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    stm_port { set west [expr {min($west, [$box xMin])}] }
    fakeregfile_128x64 { lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
}
set reach [expr {6 * $dbu}]
set counts [dict create sram 0 west 0 other 0]
if {[file exists $::top_congestion]} {
  set report [open $::top_congestion]
  set previous ""
  while {[gets $report line] >= 0} {
    if {[string match *comment:* $line]} {
      set previous $line
    }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    if {[string match *usage:65535* $previous]} {
      continue
    }
    set x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set y [expr {($y0 + $y1) / 2.0 * $dbu}]
    set place other
    if {$x < $west} {
      set place west
    }
    foreach box $sram_boxes {
      lassign $box left bottom right top
      if {$x > $left - $reach && $x < $right + $reach && $y > $bottom - $reach && $y < $top + $reach} {
        set place sram
      }
    }
    dict incr counts $place
  }
  close $report
}
set summary [format "overflow %d (most in one gcell %d horizontal, %d vertical); map gcells at SRAM pin edges %d, in the west strip %d, elsewhere %d" \
  $overflow $peak_horizontal $peak_vertical [dict get $counts sram] [dict get $counts west] [dict get $counts other]]
puts "grt: $summary"
set report [open $::env(WORK_HOME)/reports/grt.txt a]
puts $report $summary
close $report

# Keep the database only when nothing overflowed
if {$overflow > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-overflow.odb
  file rename -force $::env(WORK_HOME)/reports/grt.txt $::env(WORK_HOME)/reports/grt-overflow.txt
  utl::error FLW 921 "global route overflow of $overflow, see $::top_congestion"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
