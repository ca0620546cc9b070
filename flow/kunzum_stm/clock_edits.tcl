# Clock tree edits
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_count 0

proc output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Place a new clock buffer at a point in microns, between a net and its new output net
proc clock_buffer {name master input point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $point 0] * $::dbu) - [$master getWidth] / 2}] \
    [expr {round([lindex $point 1] * $::dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# Put count delay buffers in front of a list of loads, next to the first of them
proc delay_loads {loads count} {
  set net [[lindex $loads 0] getNet]
  set point [iterm_center [lindex $loads 0]]
  foreach load $loads {
    $load disconnect
  }
  for {set step 0} {$step < $count} {incr step} {
    while {[[ord::get_db_block] findInst clkdelay_[incr ::delay_count]] ne "NULL"} {}
    set inst [clock_buffer clkdelay_$::delay_count $::env(TOP_CTS_DELAY_BUFFER) $net $point]
    set net [output_net $inst]
  }
  foreach load $loads {
    $load connect $net
  }
}

# Insert delay buffers ahead of loads until a measured arrival reaches its aim
proc delay_to_aim {loads aim measure label} {
  set before [uplevel #0 $measure]
  if {$before >= $aim - 5.0} {
    puts [format "cts: %s at %.1f ps, aim %.1f ps, no delay needed" $label $before $aim]
    return 0
  }
  delay_loads $loads 1
  estimate_parasitics -placement
  set after [uplevel #0 $measure]
  set step [expr {$after - $before}]
  if {$step < 1.0} {
    utl::error FLW 943 "$label moved by $step ps for one delay buffer"
  }
  set count 1
  while {$after < $aim - $step / 2.0 && $count < $::env(TOP_CTS_MAX_DELAY_BUFFERS)} {
    set more [expr {max(1, int(($aim - $after) / $step))}]
    delay_loads $loads $more
    estimate_parasitics -placement
    set after [uplevel #0 $measure]
    incr count $more
  }
  puts [format "cts: %s from %.1f to %.1f ps with %d delay buffers, aim %.1f ps" $label $before $after $count $aim]
  return $count
}
