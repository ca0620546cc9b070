# stm_port outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum the synthesized cells and what the scan swap will add to them
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFH${drive}_${flavor}]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
}

# Size the core for the final cells at the target utilization, with room
# for what placement repair, the clock trees and hold repair add (PORT_GROWTH)
set placed_area [expr {($cell_area + $scan_area) * $::env(PORT_GROWTH)}]
set core_area [expr {$placed_area / ($::env(PORT_UTILIZATION) / 100.0)}]
set aspect $::env(PORT_ASPECT)
set margin $::env(PORT_MARGIN)

# Keep the die height on 2.16 um (rows, M2 and M4 tracks), so that stacked
# copies stay on the top's grid, and let the width (0.432 um: sites, M3 and
# M5 tracks) keep the core area. Of the two heights around the ideal one,
# take the one whose outline comes nearer the aspect ratio.
set ideal_height [expr {sqrt($core_area / $aspect) + 2 * $margin}]
set best {}
foreach die_height [list [expr {2.16 * floor($ideal_height / 2.16)}] [expr {2.16 * ceil($ideal_height / 2.16)}]] {
  set core_height [expr {$die_height - 2 * $margin}]
  set die_width [expr {0.432 * round(($core_area / $core_height + 2 * $margin) / 0.432)}]
  set error [expr {abs(log($die_width / $die_height / $aspect))}]
  if {![llength $best] || $error < [lindex $best 0]} {
    set best [list $error $die_width $die_height]
  }
}
lassign $best error die_width die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "stm_port floorplan: cells %.1f um2, scan swap %+.1f um2, growth %.2f" \
  $cell_area $scan_area $::env(PORT_GROWTH)]
puts [format "stm_port floorplan: core %.1f um2 for %.0f%%, die %s" \
  $core_area $::env(PORT_UTILIZATION) $::env(DIE_AREA)]
