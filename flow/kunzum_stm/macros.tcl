# SRAM banks east of the logic column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Find the partitions and the SRAMs; banks 2p and 2p+1 belong to partition p
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "stm_port"} {
    lappend partitions [$inst getName]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set srams [lsort -dictionary $srams]
if {[llength $srams] != 16} {
  utl::error FLW 911 "expected 16 fakeregfile_128x64 macros, found [llength $srams]"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Tell which edge of a placed macro carries its signal pins
proc pin_edge {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set pin [[$inst findITerm wdata_in\[0\]] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}

# Place one macro with its pins on tracks, and check where they face
# An upright macro moves along y onto the M4 tracks that leave its pins sideways; a rotated one moves
# along the site grid onto the M5 tracks that reach its pins from above, so that the rows cut
# around it stay on the site grid. place_macro can't snap a rotated macro, so both go through the
# database.
proc place_sram {name x y orientation edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {int(ceil(round($x * $dbu) / double($site_width))) * $site_width}]
  set bottom [expr {round($y * $dbu)}]
  $inst setOrient $orientation
  if {$edge in {west east}} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridPatternY 0] origin count step
    set bottom [expr {$bottom / $step * $step}]
    set stride [list 0 1]
  } else {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    set stride [list $site_width 0]
  }
  for {set move 0} {$move < 64} {incr move} {
    $inst setLocation [expr {$left + $move * [lindex $stride 0]}] [expr {$bottom + $move * [lindex $stride 1]}]
    set pin [[$inst findITerm wdata_in\[0\]] getBBox]
    if {$edge in {west east}} {
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {($center - $origin) % $step == 0} break
  }
  if {$move == 64} {
    utl::error FLW 913 "$name has no place with its pins on tracks"
  }
  $inst setPlacementStatus FIRM
  set found [pin_edge $name]
  if {$found ne $edge} {
    utl::error FLW 912 "$name in $orientation has its pins on the $found edge, not $edge"
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "macros: %s %s at %.3f %.3f, pins %s" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $edge]
}

# Each partition's four macros are two back-to-back pairs at its height, every pin edge on a channel
# of cells that opens onto the logic column. In a stack the pairs lie rotated, pins north and
# south; in a row they stand upright, pins west and east.
set lowest 1e9
set highest 0.0
foreach partition $partitions {
  set box [[$block findInst $partition] getBBox]
  set lowest [expr {min($lowest, double([$box yMin]) / $dbu)}]
  set highest [expr {max($highest, double([$box yMax]) / $dbu)}]
}

foreach partition $partitions {
  set cluster [lsearch $partitions $partition]
  set box [[$block findInst $partition] getBBox]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set band [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  set own [lrange $srams [expr {4 * $cluster}] [expr {4 * $cluster + 3}]]
  if {$::env(TOP_SRAM_ARRANGEMENT) eq "stack"} {
    set x [expr {$die_width - 4.32 - $sram_height}]
    set middle [expr {($band - 4 * $sram_width) / 2.0}]
    set y [expr {$bottom + $middle / 2.0}]
    foreach {low high} $own {
      place_sram $low $x $y R90 south
      place_sram $high $x [expr {$y + $sram_width}] MYR90 north
      set y [expr {$y + 2 * $sram_width + $middle}]
    }
  } else {
    set x [expr {$die_width - 5.4 - 10.0 - 4 * $sram_width}]
    set y [expr {$bottom + ($band - $sram_height) / 2.0}]

    # Push the outer rows to the die's north and south edges, so that no empty channel is left there
    if {$bottom == $lowest} {
      set y $bottom
    } elseif {$bottom + $band == $highest} {
      set y [expr {$bottom + $band - $sram_height}]
    }
    foreach {low high} $own {
      place_sram $low $x $y R0 west
      set back [expr {double([[[$block findInst $low] getBBox] xMax]) / $dbu}]
      place_sram $high $back $y MY east
      set x [expr {$x + 2 * $sram_width + 10.0}]
    }
  }
}
