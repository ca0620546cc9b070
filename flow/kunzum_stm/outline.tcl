# Top outline from the areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    set sram_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the top region for 52% of the cells that routing leaves, and the die for 2:3
# Scan, the clock trees, taps and repair grow the synthesized cell area by TOP_GROWTH.
set growth $::env(TOP_GROWTH)
set top_region [expr {($sram_area + $growth * $cell_area) / 0.52}]
set die_area [expr {$port_area + $top_region}]
set width [expr {sqrt($die_area * 2.0 / 3.0)}]
puts [format "outline: partitions %.0f um2, SRAMs %.0f um2, top cells %.0f um2, %.0f um2 after growth" \
  $port_area $sram_area $cell_area [expr {$growth * $cell_area}]]
puts [format "outline: top region %.0f um2 at 52%%, die %.0f um2, %.1f um wide at 2:3" \
  $top_region $die_area $width]

# Widen and heighten to what the floorplan needs
# Across, the west strip, a partition, the logic column, an SRAM group and the east strip must fit.
# Down, the four partitions and a strip of top rows at the north and south edges must fit.
set strip 5.184
set column_min 10.0
set east_min 4.32
set ns_min 8.64
# In a row the east channel of the outer pair is the east strip.
if {$::env(TOP_SRAM_ARRANGEMENT) eq "row"} {
  set group [expr {4 * $sram_width + 10.0 + 5.4}]
  set east_min 0.0
} else {
  set group $sram_height
}
set width_min [expr {$strip + $port_width + $column_min + $group + $east_min}]
set height_min [expr {4 * $port_height + $ns_min}]
set width [expr {max($width, $width_min)}]

# Snap to whole sites on the M4 track pitch
set width [expr {ceil($width / 0.432) * 0.432}]

# Keep the east edge 1 um clear of the last M5 strap of the grid (0.3 um plus a multiple of 5.4 um,
# pdn.tcl), whose vias down to the M2 rails otherwise crowd the ATB pins on M4 at that edge
while {fmod($width - 0.3, 5.4) < 1.0} {
  set width [expr {$width + 0.432}]
}

# Take the height from the area once the width is set, so that a wider die is not also taller
set height [expr {max($die_area / $width, $height_min)}]
set height [expr {ceil($height / 2.16) * 2.16}]
set utilization [expr {100.0 * ($sram_area + $cell_area) / ($width * $height - $port_area)}]
puts [format "outline: die %.3f x %.3f um, top region utilization %.1f%%" $width $height $utilization]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
# Keep the outer rails one row inside the die, where pdngen can drop their vias
set ::env(CORE_AREA) [format "0 0.27 %.3f %.3f" $width [expr {$height - 0.27}]]
