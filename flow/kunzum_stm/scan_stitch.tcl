# Top scan chains

# Top chain k runs from scan_in[k] through its share of the top's flops and a
# lockup latch into u_port{k/2}/scan_in[k%2]. The partition's scan_out then
# drives scan_out[k], as in the RTL.
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Find the clock port or the first cell behind a clock pin that is neither a
# clock gate nor a repeater
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# Find the instance or port behind a net, through repeaters
proc source_behind {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [input_net $inst]
  }
  return NULL
}

# List the flop D pins that a net reaches through repeaters, and count its other loads
proc flops_fed {net} {
  set found {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [lindex [lmap it [$inst getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
      lassign [flops_fed [$output getNet]] more more_other
      lappend found {*}$more
      incr other $more_other
    } elseif {[is_sequential $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } else {
      incr other
    }
  }
  incr other [llength [$net getBTerms]]
  return [list $found $other]
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Order items {x y item} along horizontal bands, alternating direction
proc serpentine {entries band ymin} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int(($y - $ymin) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Group the scan flops by clock tree
# The flow sources this hook inside a procedure, so the map is declared global for is_foreign.
global domain_of
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domain_of $inst [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 930 "scan stitch: no scan flops"
}

# Give a clock divider's register a tree of its own
# The clock tree stage clocks it from an early tap of its root, so the chain leaves it through a
# lockup latch on the same tap.
set roots [lsort -unique [dict values $domain_of]]
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  set seen 0
  while {$net ne "NULL" && !$seen} {
    set next NULL
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$load getName] in $roots} {
        set seen 1
      } elseif {[is_repeater $load]} {
        set next [[$load getFirstOutput] getNet]
      }
    }
    set net $next
  }
  if {$seen} {
    dict set domain_of $inst "[dict get $domain_of $inst] divider [$inst getName]"
  }
}
set sizes {}
dict for {inst root} $domain_of {
  dict incr sizes $root
}
dict for {root count} $sizes {
  puts "scan stitch: $count flops on $root"
}

# Tell whether a net carries only signals from ports, other trees or unscanned
# flops, looking through repeaters and a few levels of logic
# The reset synchronizers' scan bypass is such logic, and the synchronizers
# behind it must be found too.
proc is_foreign {net root depth} {
  set source [source_behind $net]
  if {$source eq "NULL"} {
    return 0
  }
  if {[string match *dbBTerm* $source]} {
    return 1
  }
  if {[is_sequential $source]} {
    return [expr {![dict exists $::domain_of $source] || [dict get $::domain_of $source] ne $root}]
  }
  if {$depth == 0} {
    return 0
  }
  set inputs [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  foreach iterm $inputs {
    if {![is_foreign [$iterm getNet] $root [expr {$depth - 1}]]} {
      return 0
    }
  }
  return [llength $inputs]
}

# Pair each synchronizer's first stage with its second: a flop whose D comes
# from another tree or a port, and whose output feeds that one flop alone
set second_of {}
set second_stages {}
foreach inst $flops {
  set root [dict get $domain_of $inst]
  if {![is_foreign [[$inst findITerm D] getNet] $root 2]} {
    continue
  }
  lassign [flops_fed [[$inst findITerm QN] getNet]] fed other
  set next [lindex $fed 0]
  if {[llength $fed] == 1 && $other == 0 && [is_scan_flop $next] && [dict get $domain_of $next] eq $root} {
    dict set second_of $inst $next
    dict set second_stages $next 1
  }
}
puts "scan stitch: [dict size $second_of] synchronizer first stages kept ahead of their second"

# Cut the die into shares of equal flop count from north to south
# Share k feeds partition k/2, whose band it roughly covers, because the
# partitions are stacked from north to south in the same order.
set units {}
foreach inst $flops {
  if {[dict exists $second_stages $inst]} {
    continue
  }
  set unit [list $inst]
  while {[dict exists $second_of [lindex $unit end]]} {
    lappend unit [dict get $second_of [lindex $unit end]]
  }
  lassign [center $inst] x y
  lappend units [list $y $unit]
}
set units [lsort -integer -decreasing -index 0 $units]
set total [llength $flops]
set shares {}
set share 0
set count 0
foreach entry $units {
  set unit [lindex $entry 1]
  if {$share < $chains - 1 && $count + [llength $unit] / 2.0 > double($total) * ($share + 1) / $chains} {
    incr share
  }
  dict lappend shares $share $unit
  incr count [llength $unit]
}

# Find the partitions, u_port0 first
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stm_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]

# Latches and port buffers in the primary Vt of the flops
set flavor [lindex [split [[[lindex $flops 0] getMaster] getName] _] end]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]
set core [$block getCoreArea]
set band [expr {int(sqrt(3.0 * [$core dx] * [$core dy] / $total))}]

# Take the net behind the scan_in port and its buffer, and free the partition pin on it
proc scan_input_net {block buffer_master chain target} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  $target disconnect
  set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
  if {[llength $loads]} {
    utl::error FLW 931 "scan stitch: scan_in\[$chain\] has loads other than [$target getName]"
  }
  return $net
}

# Stitch, tree by tree within a share, the largest tree last, so that the
# lockup into the partition is clocked by clk_fab
set latches 0
dict for {chain chain_units} $shares {
  set partition [$block findInst [lindex $partitions [expr {$chain / 2}]]]
  set target [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set target_point [center $target]

  # Sort the share's units by tree, then by branch along the serpentine
  set by_root {}
  foreach unit $chain_units {
    dict lappend by_root [dict get $domain_of [lindex $unit 0]] $unit
  }
  set roots [lmap root [dict keys $by_root] {list [dict get $sizes $root] $root}]
  set roots [lmap entry [lsort -integer -index 0 $roots] {lindex $entry 1}]
  set ordered {}
  foreach root $roots {
    set branches {}
    foreach unit [dict get $by_root $root] {
      dict lappend branches [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set centres {}
    dict for {net members} $branches {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        lassign [center [lindex $unit 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $net]
    }
    set sequence {}
    foreach net [serpentine $centres $band [$core yMin]] {
      set entries [lmap unit [dict get $branches $net] {concat [center [lindex $unit 0]] [list $unit]}]
      lappend sequence {*}[serpentine $entries $band [$core yMin]]
    }
    # End the last tree next to the partition pin
    if {$root eq [lindex $roots end] && [llength $sequence] > 1
        && [distance [center [lindex $sequence 0 0]] $target_point]
           < [distance [center [lindex $sequence end end]] $target_point]} {
      set sequence [lreverse $sequence]
    }
    lappend ordered {*}$sequence
  }

  # Begin on the largest tree as well, with its flop nearest the first of the others
  # scan_in is timed against clk_fab, and into another tree only the crossing's bound applies, which
  # leaves too little of the period for the wire from the south edge.
  set last_root [lindex $roots end]
  set first [lindex $ordered 0]
  if {[dict get $domain_of [lindex $first 0]] ne $last_root} {
    set best -1
    set best_distance 1e18
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      set unit [lindex $ordered $index]
      if {[dict get $domain_of [lindex $unit 0]] eq $last_root} {
        set here [distance [center [lindex $unit end]] [center [lindex $first 0]]]
        if {$here < $best_distance} {
          set best $index
          set best_distance $here
        }
      }
    }
    if {$best >= 0} {
      set unit [lindex $ordered $best]
      set ordered [linsert [lreplace $ordered $best $best] 0 $unit]
    }
  }

  # Join the flops, with a lockup latch at every change of tree and at the end
  set net [scan_input_net $block $buffer_master $chain $target]
  set previous NULL
  set count 0
  set crossings {}
  foreach unit $ordered {
    foreach inst $unit {
      if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        place_at $latch [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        lappend crossings "[dict get $domain_of $previous] to [dict get $domain_of $inst]"
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
      set previous $inst
      incr count
    }
  }
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
  [$latch findITerm Q] connect $net
  $target connect $net
  lassign [center $previous] x0 y0
  lassign $target_point x1 y1
  place_at $latch [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend crossings "[dict get $domain_of $previous] to [$partition getName]"
  incr latches
  puts "scan stitch: chain $chain, scan_in\[$chain\] to [$target getName], $count flops, lockups [llength $crossings] ([join $crossings {, }])"
}

# Join the new cells to the supplies, and read the constraints again for the lockup latches
global_connect
sta::clear_sta
read_sdc $::env(FLOW_SDC)
