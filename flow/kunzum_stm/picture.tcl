# Layout picture as a PNG
# Draws the loaded block's outline, macros, cells and pins, and the global router's overflowing
# gcells when a congestion report is named.
proc picture_rectangle {x0 y0 x1 y1 colour} {
  upvar #0 ::picture_rows rows
  set scale $::picture_scale
  set height [llength $rows]
  set left [expr {max(0, int($x0 * $scale))}]
  set right [expr {min($::picture_width - 1, int($x1 * $scale))}]
  set top [expr {max(0, $height - 1 - int($y1 * $scale))}]
  set bottom [expr {min($height - 1, $height - 1 - int($y0 * $scale))}]
  if {$right < $left || $bottom < $top} return
  set fill [string repeat $colour [expr {$right - $left + 1}]]
  for {set row $top} {$row <= $bottom} {incr row} {
    lset rows $row [string replace [lindex $rows $row] [expr {3 * $left}] [expr {3 * $right + 2}] $fill]
  }
}

proc picture_colour {hex} {
  return [binary format H6 $hex]
}

proc picture_chunk {channel type data} {
  puts -nonewline $channel [binary format I [string length $data]]
  puts -nonewline $channel $type$data
  puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

proc save_picture {file {congestion ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set ::picture_scale 4.0
  set ::picture_width [expr {int($width * $::picture_scale) + 1}]
  set rows [expr {int($height * $::picture_scale) + 1}]
  set ::picture_rows [lrepeat $rows [string repeat [picture_colour ffffff] $::picture_width]]

  # Draw rows, macros, then cells
  foreach row [$block getRows] {
    set box [$row getBBox]
    picture_rectangle [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [picture_colour f2f2f2]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set name [$master getName]
    if {$name eq "stm_port"} {
      set colour 9ec5e8
    } elseif {[$master isBlock]} {
      set colour f0a040
    } elseif {[string match TAPCELL* $name]} {
      continue
    } elseif {[$master isSequential]} {
      set colour 2050c0
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set colour 20a040
    } else {
      set colour 707070
    }
    picture_rectangle [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [picture_colour $colour]
  }

  # Mark the SRAM pin edges and the top pins
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      picture_rectangle [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [picture_colour 803000]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    picture_rectangle [expr {$x - 0.25}] [expr {$y - 0.25}] [expr {$x + 0.25}] [expr {$y + 0.25}] \
      [picture_colour d02020]
  }

  # Overlay the overflowing gcells
  if {$congestion ne "" && [file exists $congestion]} {
    set report [open $congestion]
    set previous ""
    while {[gets $report line] >= 0} {
      if {[string match *comment:* $line]} {
        set previous $line
      }
      if {[string match *usage:65535* $previous]} continue
      if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        picture_rectangle $x0 $y0 $x1 $y1 [picture_colour ff00ff]
      }
    }
    close $report
  }

  # Write the PNG, one filter byte ahead of each row
  set raw ""
  foreach row $::picture_rows {
    append raw \x00 $row
  }
  set channel [open $file wb]
  puts -nonewline $channel "\x89PNG\r\n\x1a\n"
  picture_chunk $channel IHDR [binary format IIccccc $::picture_width $rows 8 2 0 0 0]
  picture_chunk $channel IDAT [zlib compress $raw]
  picture_chunk $channel IEND ""
  close $channel
  unset ::picture_rows
  puts "picture: $file"
}
