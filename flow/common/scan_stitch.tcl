# Scan chain stitching by placement

# Chains run from scan_in[k] to scan_out[k], SCAN_CHAINS of them with equal
# flop counts. Each clock tree's flops are ordered along a serpentine of
# horizontal bands, branch by branch, the largest tree last, so that every
# chain ends on it.
# A chain moves to another clock tree only through a DLLx1 lockup latch,
# clocked with the flop before it, which holds the data for the half period
# that the two trees' insertion may differ by. The first stage of a
# synchronizer is always followed by its second stage, so that it feeds
# nothing but that flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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

# The clock port, or the first cell that is neither a clock gate nor a
# repeater, behind a clock pin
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      return [$inst getName]
    }
  }
  return undriven
}

# The instance or port that drives a net, through repeaters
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

# The flop D pins that a net reaches, through repeaters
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
  foreach bterm [$net getBTerms] {
    incr other
  }
  return [list $found $other]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# Group the scan flops by clock tree
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  dict set domain_of $inst $root
}
if {![dict size $domains]} {
  utl::error FLW 921 "scan stitch: no scan flops"
}

# Pair each synchronizer's first stage with its second: a flop whose D comes
# from another clock tree or from a port, and whose output feeds one flop
set second_of {}
set second_stages {}
dict for {root flops} $domains {
  foreach inst $flops {
    set source [source_behind [[$inst findITerm D] getNet]]
    if {$source eq "NULL"} {
      continue
    }
    if {[string match *dbBTerm* $source]} {
      set foreign 1
    } elseif {[is_sequential $source] && [dict exists $domain_of $source]} {
      set foreign [expr {[dict get $domain_of $source] ne $root}]
    } elseif {[is_sequential $source]} {
      set foreign 1
    } else {
      set foreign 0
    }
    if {!$foreign} {
      continue
    }
    lassign [flops_fed [[$inst findITerm QN] getNet]] fed other
    if {[llength $fed] == 1 && $other == 0 && [is_scan_flop [lindex $fed 0]]
        && [dict get $domain_of [lindex $fed 0]] eq $root} {
      dict set second_of $inst [lindex $fed 0]
      dict set second_stages [lindex $fed 0] 1
    }
  }
}
puts "scan stitch: [dict size $second_of] synchronizer first stages kept ahead of their second"

# Order each tree's flops, the largest tree last. Flops that share a clock
# net (one clock gate, or the ungated root) stay together, so that a chain
# steps between branches of the tree, whose arrivals can differ after the
# tree is built, only once per branch. Branches follow each other along the
# bands by their centres, and so do the flops within a branch.
proc serpentine {entries band ymin} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int(($y - $ymin) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set units {}
set sizes [lmap root [dict keys $domains] {list [llength [dict get $domains $root]] $root}]
set order [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set total [dict size $domain_of]
set band [expr {int(sqrt(3.0 * $core_area / $total))}]
foreach root $order {
  set branches {}
  foreach inst [dict get $domains $root] {
    if {![dict exists $second_stages $inst]} {
      dict lappend branches [[$inst findITerm CLK] getNet] $inst
    }
  }
  set centres {}
  dict for {net flops} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $net]
  }
  foreach net [serpentine $centres $band [$core yMin]] {
    set entries [lmap inst [dict get $branches $net] {concat [center $inst] [list $inst]}]
    foreach inst [serpentine $entries $band [$core yMin]] {
      set unit [list $inst]
      while {[dict exists $second_of [lindex $unit end]]} {
        lappend unit [dict get $second_of [lindex $unit end]]
      }
      lappend units $unit
    }
  }
  puts "scan stitch: [llength [dict get $domains $root]] flops on $root, [dict size $branches] clock branches"
}

# Cut the sequence into chains of equal length, never inside a unit
set chain_units {}
set index 0
set count 0
foreach unit $units {
  set limit [expr {double($total) * ($index + 1) / $chains}]
  if {$index < $chains - 1 && $count + [llength $unit] / 2.0 > $limit} {
    incr index
  }
  dict lappend chain_units $index $unit
  incr count [llength $unit]
}

# Latches and port buffers in the primary Vt of the flops
set flavor [lindex [split [[[lindex [dict get $domains [lindex $order end]] 0] getMaster] getName] _] end]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavor]

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The net behind an input port's buffer, or a new buffer if it has none
proc scan_input_net {block buffer_master chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  set loads [lmap it [$net getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    set inst [[lindex $loads 0] getInst]
    return [[$inst findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $buffered
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  return $buffered
}

# Drive an output port from a new buffer, and remove the tie behind the old one
proc scan_output {block buffer_master chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0
         && [llength [lmap it [$old getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]] == 0} {
    set driver [net_driver $old]
    odb::dbNet_destroy $old
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set old [input_net $inst]
    odb::dbInst_destroy $inst
  }
}

# Stitch
set latches 0
dict for {chain chain_list} $chain_units {
  set net [scan_input_net $block $buffer_master $chain]
  set previous NULL
  set flops 0
  set crossings {}
  foreach unit $chain_list {
    foreach inst $unit {
      if {$previous ne "NULL" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $net
        lassign [center $previous] x0 y0
        lassign [center $inst] x1 y1
        place_at $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        lappend crossings "[dict get $domain_of $previous] to [dict get $domain_of $inst]"
        incr latches
      }
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst QN]
      set previous $inst
      incr flops
    }
  }
  scan_output $block $buffer_master $chain $net
  puts "scan stitch: chain $chain, scan_in\[$chain\] to scan_out\[$chain\], $flops flops, lockups [llength $crossings] ([join $crossings {, }])"
}

# Join the new cells to the supplies, and read the constraints again for the
# lockup latches and the removed ties
global_connect
sta::clear_sta
read_sdc $::env(FLOW_SDC)
