# Top outline from the areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Sum areas by kind
set port_area 0.0
set sram_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "stm_port"} {
    set port_area [expr {$port_area + $area}]
    set port_width [expr {double([$master getWidth]) / $dbu}]
    set port_height [expr {double([$master getHeight]) / $dbu}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_width [expr {double([$master getWidth]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the top region for the cells that routing leaves, and the die at the aspect of the goal
# Scan, the clock trees, taps and repair grow the synthesized cell area by TOP_GROWTH.
set growth $::env(TOP_GROWTH)
set target [expr {[setting TOP_UTILIZATION 52] / 100.0}]
set aspect [setting TOP_ASPECT 0.665]
set grown [expr {$growth * $cell_area}]
set top_region [expr {($sram_area + $grown) / $target}]
set die_area [expr {$port_area + $top_region}]
set width [expr {sqrt($die_area * $aspect)}]
puts [format "outline: partitions %.0f um2, SRAMs %.0f um2, top cells %.0f um2, %.0f um2 after growth" \
  $port_area $sram_area $cell_area $grown]
puts [format "outline: top region %.0f um2 at %.0f%%, die %.0f um2, %.1f um wide at %.3f" \
  $top_region [expr {100.0 * $target}] $die_area $width $aspect]

# Widen to what the floorplan needs across
# East of the west strip and a partition come the logic column, a back-to-back SRAM pair, the pin
# channel that the pair shares with the single macro at the east edge, and that macro.
set strip 5.184
set column_min 10.0
set channel 10.0
set width_min [expr {$strip + $port_width + $column_min + 3 * $sram_width + $channel}]
set width [expr {max($width, $width_min)}]

# Snap to whole sites on the M4 track pitch
set width [expr {ceil($width / 0.432) * 0.432}]

# Keep the east edge 1 um clear of the last M5 strap of the grid (0.3 um plus a multiple of 5.4 um,
# pdn.tcl), whose vias down to the M2 rails otherwise crowd the ATB pins on M4 at that edge
while {fmod($width - 0.3, 5.4) < 1.0} {
  set width [expr {$width + 0.432}]
}

# Take the height from the area once the width is set, with room for the partition column and top
# rows at its north and south ends
set ns_min 8.64
set height_min [expr {4 * $port_height + $ns_min}]
set height [expr {max($die_area / $width, $height_min)}]
set height [expr {ceil($height / 2.16) * 2.16}]
set region [expr {$width * $height - $port_area}]
puts [format "outline: die %.3f x %.3f um, %.0f um2, aspect %.3f" $width $height [expr {$width * $height}] \
  [expr {$width / $height}]]
puts [format "outline: top region %.0f um2, utilization %.1f%% at synthesis, %.1f%% after growth" $region \
  [expr {100.0 * ($sram_area + $cell_area) / $region}] [expr {100.0 * ($sram_area + $grown) / $region}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
# Keep the outer rails one row inside the die, where pdngen can drop their vias
set ::env(CORE_AREA) [format "0 0.27 %.3f %.3f" $width [expr {$height - 0.27}]]
