# Channels between hard objects at the top

source [file join [file dirname [info script]] measure_common.tcl]
set ::measure::script measure_channels

proc low {box axis} {
  return [dict get $box ${axis}0]
}

proc high {box axis} {
  return [dict get $box ${axis}1]
}

# Find the channels on one side of an object, as {neighbour gap box} for each stretch of its edge
proc side_channels {object objects core side} {
  lassign [dict get {east {x y 1} west {x y -1} north {y x 1} south {y x -1}} $side] across along step
  set edge [expr {$step > 0 ? [high $object $across] : [low $object $across]}]

  # Cut the edge wherever another object starts or ends
  set cuts [list [low $object $along] [high $object $along]]
  foreach other $objects {
    foreach value [list [low $other $along] [high $other $along]] {
      if {$value > [low $object $along] && $value < [high $object $along]} {
        lappend cuts $value
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]

  # Find the nearest object or core edge facing each stretch
  set stretches {}
  foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
    set neighbour "core edge"
    set gap [expr {$step > 0 ? [high $core $across] - $edge : $edge - [low $core $across]}]
    foreach other $objects {
      if {$other eq $object || [low $other $along] > $from || [high $other $along] < $to} continue
      set distance [expr {$step > 0 ? [low $other $across] - $edge : $edge - [high $other $across]}]
      if {$distance >= 0 && $distance < $gap} {
        set neighbour [dict get $other name]
        set gap $distance
      }
    }

    # Join stretches that face the same neighbour
    if {[llength $stretches] && [lindex $stretches end 0] eq $neighbour && [lindex $stretches end 3] == $from} {
      lset stretches end 3 $to
    } else {
      lappend stretches [list $neighbour $gap $from $to]
    }
  }

  # Turn each stretch into the box between the edge and its neighbour
  set channels {}
  foreach stretch $stretches {
    lassign $stretch neighbour gap from to
    set near [expr {$step > 0 ? $edge : $edge - $gap}]
    set box [dict create ${across}0 $near ${across}1 [expr {$near + $gap}] ${along}0 $from ${along}1 $to]
    lappend channels [list $neighbour $gap [list [low $box x] [low $box y] [high $box x] [high $box y]]]
  }
  return $channels
}

proc main {} {
  set block [open_level kunzum_stm]
  set core_box [$block getCoreArea]
  set core [dict create x0 [$core_box xMin] y0 [$core_box yMin] x1 [$core_box xMax] y1 [$core_box yMax]]
  set limit 10.0

  # Collect hard objects, placed standard cells and rows
  set objects {}
  set masters {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend objects [dict create name [display_name [$inst getName]] \
        x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax]]
      dict incr masters [$master getName]
    } elseif {![is_physical $master] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $objects]} {
    error "the top has no hard objects"
  }
  set objects [lsort -dictionary -index 1 $objects]
  say "  [llength $objects] hard objects ([join [lmap {name count} $masters {list $count $name}] {, }]),\
    [llength $cells] placed standard cells, [llength $rows] rows"

  # Gather each channel once, from whichever side sees it first
  set channels [dict create]
  set abutted 0
  foreach object $objects {
    foreach side {north east south west} {
      foreach channel [side_channels $object $objects $core $side] {
        lassign $channel neighbour gap box
        if {$gap <= 0} {
          incr abutted
        } elseif {![dict exists $channels $box]} {
          dict set channels $box [list [dict get $object name] $side $neighbour $gap]
        }
      }
    }
  }
  say "  [dict size $channels] channels, [expr {$abutted / 2}] abutting pairs of edges left out"

  # Count the rows and placed cells inside each channel
  # A channel is plain when no standard cell is placed in it. Taps and fill sit in every row and
  # show no use of it.
  say [format "        %-26s %-5s %-26s %9s %9s %5s %6s  %s" object side facing width_um length_um rows cells kind]
  set plain_count 0
  set widest_plain 0.0
  dict for {box channel} $channels {
    lassign $box x0 y0 x1 y1
    lassign $channel name side neighbour gap
    set row_count 0
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1
      if {$row_x0 < $x1 && $row_x1 > $x0 && $row_y0 < $y1 && $row_y1 > $y0} {
        incr row_count
      }
    }
    set cell_count 0
    foreach cell $cells {
      lassign $cell cell_x0 cell_y0 cell_x1 cell_y1
      if {$cell_x0 < $x1 && $cell_x1 > $x0 && $cell_y0 < $y1 && $cell_y1 > $y0} {
        incr cell_count
      }
    }
    set width [microns $gap]
    set length [microns [expr {$side in {east west} ? $y1 - $y0 : $x1 - $x0}]]
    set plain [expr {$cell_count == 0}]
    if {$plain} {
      incr plain_count
      set widest_plain [expr {max($widest_plain, $width)}]
    }
    set line [format "%-26s %-5s %-26s %9.3f %9.3f %5d %6d  %s" $name $side $neighbour $width $length \
      $row_count $cell_count [expr {$plain ? "plain" : "cells"}]]
    if {$plain && $width > $limit} {
      item 0 "$line, over $limit um"
    } else {
      say "        $line"
    }
  }
  say [format "  %d plain channels, widest %.3f um, limit %.0f um" $plain_count $widest_plain $limit]
}

finish [catch main result] $result
