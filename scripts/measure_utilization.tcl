# Utilization of a level

source [file join [file dirname [info script]] measure_common.tcl]
set ::measure::script measure_utilization

proc main {} {
  set block [open_level {stm_port kunzum_stm}]
  set target [dict get {stm_port 58.0 kunzum_stm 52.0} $::measure::level]
  set tolerance 2.0

  # Sum the areas by kind
  set area [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0 partitions 0.0]
  set count [dict create cells 0 taps 0 fill 0 macros 0 partitions 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind [expr {[$master getName] eq "stm_port" ? "partitions" : "macros"}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } elseif {[is_physical $master]} {
      set kind fill
    } else {
      set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + [master_area $master]}]
    dict incr count $kind
  }
  dict for {kind value} $area {
    say [format "  %-10s %6d instances, %10.1f um2" $kind [dict get $count $kind] $value]
  }

  # Measure the outline
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {$core_area <= 0} {
    error "the database has no core area"
  }
  say [format "  die %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
    [microns [$core dx]] [microns [$core dy]]]

  # Judge the floorplan check's figure and print the stage report's beside it
  # Fill and decap cells are left out of both, because the final database is filled.
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  set region [expr {$core_area - [dict get $area partitions]}]
  set utilization [expr {100.0 * $used / $region}]
  if {$::measure::level eq "kunzum_stm"} {
    set report_region [expr {$die_area - [dict get $area partitions]}]
    set report_figure [expr {100.0 * ([dict get $area cells] + [dict get $area macros]) / $report_region}]
    say [format "  note  the top's stage report gives %.1f%%, with cells and SRAMs but no taps over the die\
      less the partitions (%.0f um2)" $report_figure $report_region]
  }
  set offset [expr {$utilization - $target}]
  item [expr {abs($offset) <= $tolerance}] \
    [format "utilization %.1f%% (cells, taps and macros over %.0f um2 of core%s), %.1f points %s the\
      target of %.0f%%, limit %.0f points either way" $utilization $region \
      [expr {$::measure::level eq "kunzum_stm" ? " less the partitions" : ""}] [expr {abs($offset)}] \
      [expr {$offset < 0 ? "below" : "above"}] $target $tolerance]
}

finish [catch main result] $result
