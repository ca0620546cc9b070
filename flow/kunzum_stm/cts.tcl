# Top clock trees and timing repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TOP_FLOW)/clock_figures.tcl
source $::env(TOP_FLOW)/clock_edits.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5, the lowest clock layer of the router
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# Partition insertion, midway between the min_clock_tree_path and max_clock_tree_path arcs of its
# timing views
set port_insertion {}
foreach corner $::env(CORNERS) {
  dict set port_insertion $corner [expr {([view_insertion $corner min] + [view_insertion $corner max]) / 2.0}]
}
puts [format "cts: partition clk_fab insertion from its views, %.1f ps slow, %.1f ps fast" \
  [dict get $port_insertion slow] [dict get $port_insertion fast]]

# Find the roots and the divider
set fab_root [output_net [find_inst u_fab_mux/u_cell]]
set apb_root [output_net [find_inst u_apb_mux/u_cell]]
set atb_root [output_net [find_inst u_atb_mux/u_cell]]
set divider [divider_register]
puts "cts: divider register [$divider getName]"

# Find the instance that drives a net, through repeaters
proc driver_behind {net} {
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Take the SRAMs, the partitions, the divider and its lockup latch off the clk_fab root
set sram_pins {}
set port_pins {}
set divider_clocks {}
foreach iterm [$fab_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    dict lappend sram_pins $inst $iterm
  } elseif {$master eq "stm_port"} {
    lappend port_pins $iterm
  } elseif {$inst eq $divider || ([string match DLL* $master] && [driver_behind [[$inst findITerm D] getNet]] eq $divider)} {
    lappend divider_clocks $iterm
  } else {
    continue
  }
  $iterm disconnect
}
set port_pins [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $port_pins]
puts "cts: [dict size $sram_pins] SRAMs, [llength $port_pins] partitions and the divider with [expr {[llength $divider_clocks] - 1}] lockup latch taken off [$fab_root getName]"

# Take the atb_clk port buffer off the clk_atb root, so that the tree builder doesn't balance the
# forwarded clock against the registers
set atb_forward {}
foreach iterm [$atb_root getITerms] {
  if {[$iterm isInputSignal] && [llength [[output_net [$iterm getInst]] getBTerms]]} {
    lappend atb_forward $iterm
    $iterm disconnect
  }
}

# Swap the cells on the clock paths ahead of the trees to the fastest Vt
# clk_atb passes the clk_fab mux, the divider and its own mux before its tree, and must still land
# near the clk_fab registers within its insertion limit.
foreach name {u_fab_mux/u_cell u_apb_mux/u_cell u_atb_mux/u_cell u_atb_div/u_out u_atb_master/u_out_gate/u_icg
              u_clus_mux0/u_cell u_clus_mux1/u_cell u_clus_mux2/u_cell u_clus_mux3/u_cell} {
  set inst [find_inst $name]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
  $inst swapMaster [[ord::get_db] findMaster $fast]
}
set inst [find_inst u_atb_div/u_out]
while {$inst ne $divider} {
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set inst [[[$input getNet] getFirstOutput] getInst]
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL} fast
  $inst swapMaster [[ord::get_db] findMaster $fast]
}

# Place the clock muxes and the divider between the partitions' clk_fab pins and the ATB output gate
# The global placer is free to pull these few cells towards the SRAM channels or the north edge. Placed
# there, they put the trunk to the partition pins or the divider's path to clk_atb tens of ps behind the
# register tree. The clk_fab mux and the divider are set down at the middle of the partition column's
# east edge, the clk_atb mux halfway from there to the ATB master's output clock gate, and all are
# legalized.
set pin_points [lmap iterm $port_pins {iterm_center $iterm}]
set column_x [expr {[lindex $pin_points 0 0] + 1.5}]
set column_y [expr {[tcl::mathop::+ {*}[lmap point $pin_points {lindex $point 1}]] / [llength $pin_points]}]
lassign [inst_center [find_inst u_atb_master/u_out_gate/u_icg]] gate_x gate_y
set chain {}
set inst [find_inst u_atb_div/u_out]
while {$inst ne $divider} {
  set chain [linsert $chain 0 $inst]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set inst [[[$input getNet] getFirstOutput] getInst]
}
set places [list [find_inst u_fab_mux/u_cell] $column_x $column_y $divider [expr {$column_x + 4.0}] $column_y]
set x [expr {$column_x + 4.0}]
foreach inst $chain {
  set x [expr {$x + 2.0}]
  lappend places $inst $x $column_y
}
lappend places [find_inst u_atb_mux/u_cell] [expr {($x + $gate_x) / 2.0}] [expr {($column_y + $gate_y) / 2.0}]

# Keep the divider's other loads and its lockup latch one row below it, so that neither its output nor
# the early tap carries a long wire
set others {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $chain && $inst ni $others} {
    lappend others $inst
  }
}
foreach iterm $divider_clocks {
  set inst [$iterm getInst]
  if {$inst ne $divider && $inst ni $others} {
    lappend others $inst
  }
}
set x [expr {$column_x + 2.0}]
foreach inst $others {
  lappend places $inst $x [expr {$column_y - 0.27}]
  set x [expr {$x + 2.0}]
}
foreach {inst x y} $places {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  puts [format "cts: %s set down at %.1f %.1f" [$inst getName] $x $y]
}
detailed_placement

# Buffer scan_clk at each clock mux
# The long scan_clk net reaches the muxes with a slow edge, and the timer carries that slew through
# the idle scan input to every functional root.
set scan_buffers 0
foreach name {u_fab_mux/u_cell u_apb_mux/u_cell u_atb_mux/u_cell
              u_clus_mux0/u_cell u_clus_mux1/u_cell u_clus_mux2/u_cell u_clus_mux3/u_cell} {
  set iterm [[find_inst $name] findITerm A1]
  set net [$iterm getNet]
  $iterm disconnect
  set buffer [clock_buffer clkbuf_scan_[incr scan_buffers] $::env(TOP_CTS_SCAN_BUFFER) $net [iterm_center $iterm]]
  $iterm connect [output_net $buffer]
}

# Build the register trees of clk_fab, clk_atb and clk_apb
# One run from the constraints' clocks builds every tree, with the branches behind clock gates
# balanced against the ungated ones. The clk_clus nets have one sink each and are left alone.
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none
set register_tops [lmap iterm [$fab_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Legalize the trees before they are measured
# The builder moves each clock gate to the middle of its registers and sets its buffers at the branch
# points, some of which lie on a partition. Legalized only after the repairs, the gates of
# u_apb_regs/g_copy[0] and [1] moved 15 to 19 um off the partition, which made their registers 27 to
# 37 ps earlier than the balancing below had measured, and two leaf buffers of g_copy[1] came to rest
# on the partition's east edge, 60 um from their registers in the north rows, with 95.5 ps of clock
# slew at the typical corner after routing (run kunzum_stm-15).
detailed_placement

# Bring each leaf buffer that legalization took away from its registers back to them
# A leaf drives registers and the builder's dummy loads alone. One more than TOP_CTS_LEAF_REACH from
# the middle of its registers is set down there with its dummy loads, and legalized again.
proc leaf_moves {} {
  set moves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } elseif {[regexp {^(SDF|DFF|DLL)} [[$load getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || ![llength $sinks]} {
      continue
    }
    set points [lmap iterm $sinks {iterm_center $iterm}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance > $::env(TOP_CTS_LEAF_REACH)} {
      lappend moves [list $inst $dummies $x $y $distance]
    }
  }
  return $moves
}
set moves [leaf_moves]
set farthest 0.0
foreach move $moves {
  lassign $move inst dummies x y distance
  set farthest [expr {max($farthest, $distance)}]
  foreach cell [list $inst {*}$dummies] {
    set master [$cell getMaster]
    $cell setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
      [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
  }
}
if {[llength $moves]} {
  detailed_placement
}
puts [format "cts: %d leaf buffers set down at their registers, the farthest %.1f um away; %d farther than %s um after legalizing" \
  [llength $moves] $farthest [llength [leaf_moves]] $::env(TOP_CTS_LEAF_REACH)]

# Find the clock gate or root behind a clock pin, through buffers
proc gate_behind {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
}

# Remove clock buffers left without loads
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      set net [output_net $inst]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Shorten the front of the clk_atb tree
# The tree builder puts two buffers ahead of the output clock gate, to balance it against the few
# ungated registers. The gate takes the mux output itself, and the ungated registers get a buffer of
# their own, delayed to the gated ones below.
set atb_gate [find_inst u_atb_master/u_out_gate/u_icg]
set atb_ungated {}
foreach pin [register_clock_pins clk_atb] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[gate_behind $iterm] ne $atb_gate} {
    lappend atb_ungated $iterm
  }
}
set gate_clock [$atb_gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $atb_root
set sum_x 0.0
set sum_y 0.0
foreach iterm $atb_ungated {
  lassign [iterm_center $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set count [llength $atb_ungated]
set atb_side [clock_buffer clkbuf_atb_ungated $::env(TOP_CTS_SIDE_BUFFER) $atb_root \
  [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
foreach iterm $atb_ungated {
  $iterm connect [output_net $atb_side]
}

# Forward atb_clk from a buffer at the mux, ahead of the tree
set forward [clock_buffer clkbuf_atb_forward $::env(TOP_CTS_SIDE_BUFFER) $atb_root \
  [inst_center [find_inst u_atb_mux/u_cell]]]
foreach iterm $atb_forward {
  $iterm connect [output_net $forward]
}
puts "cts: clk_atb gate on its mux, $count ungated registers on their own buffer, [remove_idle_buffers] buffers removed"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the wire to each clk_fab leaf whose registers come late
# The tree builder can leave a leaf at the far end of a long branch of a wide net, tens of ps after the
# others. A buffer halfway along that wire drives the leaf alone.
set fab_registers [register_clock_pins clk_fab]
set leaf_pins {}
foreach pin $fab_registers {
  set source [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    dict lappend leaf_pins [$source getInst] $pin
  }
}
set fab_mean [lindex [arrival_spread $fab_registers clk_fab slow] 2]
set count 0
dict for {leaf pins} $leaf_pins {
  if {[lindex [arrival_spread $pins clk_fab slow] 2] < $fab_mean + $::env(TOP_CTS_LEAF_MARGIN)} {
    continue
  }
  set input [$leaf findITerm A]
  set driver [[$input getNet] getFirstOutput]
  lassign [iterm_center $input] x0 y0
  lassign [iterm_center $driver] x1 y1
  set net [$input getNet]
  $input disconnect
  set buffer [clock_buffer clkbuf_fab_branch_[incr count] [[[$driver getInst] getMaster] getName] $net \
    [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
  $input connect [output_net $buffer]
}
estimate_parasitics -placement
puts "cts: $count late clk_fab leaves driven through a buffer on their branch"

# Delay the clock gates whose registers come early
# The builder's latency balancing left the gate of u_apb_regs/g_copy[1] on the leaf net while the
# other copies' gates got a delay buffer, so its registers came 58 ps before theirs (run
# kunzum_stm-14). A gate whose registers come more than TOP_CTS_GATE_MARGIN before the mean of the
# top's ungated clk_fab registers gets delay buffers at its clock pin. The ungated registers are the
# aim, since the mean of all of them takes in the gated ones that are to be moved.
set gate_sinks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gate_sinks $inst [sinks_behind [[$inst findITerm GCLK] getNet]]
  }
}
set gated {}
foreach pin [concat {*}[dict values $gate_sinks]] {
  dict set gated $pin 1
}
set ungated [lmap pin [register_clock_pins clk_fab] {expr {[dict exists $gated $pin] ? [continue] : $pin}}]
set fab_mean [lindex [arrival_spread $ungated clk_fab slow] 2]
puts [format "cts: %d ungated clk_fab registers, mean %.1f ps (slow)" [llength $ungated] $fab_mean]
set gates 0
dict for {inst sinks} $gate_sinks {
  set ::gate_sinks $sinks
  set spread [arrival_spread $::gate_sinks clk_fab slow]
  if {![llength $spread] || [lindex $spread 2] > $fab_mean - $::env(TOP_CTS_GATE_MARGIN)} {
    continue
  }
  delay_to_aim [list [$inst findITerm CLK]] $fab_mean {lindex [arrival_spread $::gate_sinks clk_fab slow] 2} \
    "[$inst getName] registers"
  incr gates
}
puts "cts: $gates clk_fab clock gates delayed to the ungated register mean"

# Hang each SRAM's clock pins on a buffer beside the nearest leaf buffer of the register tree
# Only leaves fed from the root through repeaters alone qualify. A leaf behind a clock gate would clock
# the SRAM with that gate's enable.
set fab_mux [find_inst u_fab_mux/u_cell]
set leaves {}
foreach pin $fab_registers {
  set driver [[sta::sta_to_db_pin $pin] getNet]
  set source [$driver getFirstOutput]
  if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]
      && [driver_behind [[[$source getInst] findITerm A] getNet]] eq $fab_mux} {
    dict set leaves [$source getInst] 1
  }
}
if {![llength [dict keys $leaves]]} {
  error "no leaf buffer of the clk_fab register tree is free of clock gates"
}
set leaves [dict keys $leaves]
set count 0
dict for {sram pins} $sram_pins {
  set centres [lmap iterm $pins {iterm_center $iterm}]
  set x [expr {([lindex $centres 0 0] + [lindex $centres end 0]) / 2.0}]
  set y [expr {([lindex $centres 0 1] + [lindex $centres end 1]) / 2.0}]
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [clock_buffer clkbuf_sram_[incr count] [[$best getMaster] getName] \
    [[$best findITerm A] getNet] [list $x $y]]
  foreach iterm $pins {
    $iterm connect [output_net $buffer]
  }
}
puts "cts: $count SRAM clock buffers beside the register tree's leaves"

# Feed the partitions from a trunk at the clk_fab root
# The trunk reaches a spine beside the partitions' clk_fab pins, each of which gets its own driver.
set port_points [lmap iterm $port_pins {iterm_center $iterm}]
set spine_x [expr {[lindex $port_points 0 0] + 3.0}]
set spine_y [expr {[tcl::mathop::+ {*}[lmap point $port_points {lindex $point 1}]] / [llength $port_points]}]
set trunk [clock_buffer clkbuf_fab_trunk $::env(TOP_CTS_ROOT_BUFFER) $fab_root [inst_center [find_inst u_fab_mux/u_cell]]]
set spine [clock_buffer clkbuf_fab_spine $::env(TOP_CTS_ROOT_BUFFER) [output_net $trunk] [list $spine_x $spine_y]]
set port_drivers {}
foreach iterm $port_pins point $port_points {
  set name [[$iterm getInst] getName]
  set driver [clock_buffer clkbuf_fab_$name $::env(TOP_CTS_PORT_BUFFER) [output_net $spine] \
    [list [expr {[lindex $point 0] + 1.0}] [lindex $point 1]]]
  $iterm connect [output_net $driver]
  lappend port_drivers $driver
}

# Clock the divider and its lockup latch straight from the clk_fab root, the earliest tap there is
foreach iterm $divider_clocks {
  $iterm connect $fab_root
}
estimate_parasitics -placement

# Measure the trees at the slow corner
proc top_spread {} {
  return [arrival_spread $::fab_registers clk_fab slow]
}
proc top_mean {} {
  return [lindex [top_spread] 2]
}
proc port_arrivals {} {
  return [lmap iterm $::port_pins {rise_arrival [iterm_pin $iterm] clk_fab slow}]
}
proc port_mean {} {
  set pins [port_arrivals]
  return [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $::port_insertion slow]}]
}
proc atb_spread {} {
  return [arrival_spread [register_clock_pins clk_atb] clk_atb slow]
}
proc atb_mean {} {
  return [lindex [atb_spread] 2]
}

# Bring the ungated clk_atb registers to the gated ones
set ungated_pins [lmap iterm $atb_ungated {iterm_pin $iterm}]
set gated_pins [lmap pin [register_clock_pins clk_atb] {expr {[sta::sta_to_db_pin $pin] in $atb_ungated ? [continue] : $pin}}]
proc ungated_mean {} {
  return [lindex [arrival_spread $::ungated_pins clk_atb slow] 2]
}
delay_to_aim [list [$atb_side findITerm A]] [expr {[lindex [arrival_spread $gated_pins clk_atb slow] 2] - 6.0}] \
  ungated_mean "ungated clk_atb registers"

lassign [top_spread] count top_low top_mean top_high
lassign [atb_spread] count atb_low atb_mean atb_high
set partitions [port_mean]
puts [format "cts: before balancing, top clk_fab %.1f to %.1f ps, mean %.1f, partition flops at %.1f ps, clk_atb mean %.1f ps (slow)" \
  $top_low $top_high $top_mean $partitions $atb_mean]

# Choose the top's clk_fab mean
# The partitions' flops ask for their mean pin arrival plus their own mean insertion. The mean can only be
# raised, it must leave the top's latest flop within the clk_fab limit, and clk_atb, which delay buffers
# can only make later, must be able to land within its window of it under its own limit.
set window $::env(TOP_CTS_ATB_WINDOW)
set atb_half [expr {($atb_high - $atb_low) / 2.0}]
set lowest [expr {max($top_mean, $atb_high - $window + 10.0)}]
set highest [expr {min($::env(TOP_CTS_FAB_LIMIT) - ($top_high - $top_mean),
                       $::env(TOP_CTS_ATB_LIMIT) - 2.0 * $atb_half + $window) - 10.0}]
set goal [expr {min(max($partitions, $lowest), max($highest, $lowest))}]
puts [format "cts: clk_fab mean goal %.1f ps, between %.1f and %.1f ps" $goal $lowest $highest]
if {$goal > $top_mean + 5.0} {
  delay_to_aim $register_tops $goal top_mean "top clk_fab mean"
}

# Bring the partitions' flops to the goal, or report how late they stay
# They are measured again: the delay buffers that took the register tree off the clk_fab root unload the
# clock mux, and the trunk to the partitions, still on the root, came 31 ps earlier with them.
set partitions [port_mean]
if {$partitions < $goal - 5.0} {
  delay_to_aim [list [$spine findITerm A]] $goal port_mean "partition flops"
} elseif {$partitions > [top_mean] + $window} {
  utl::warn FLW 942 [format "partition flops at %.1f ps stay %.1f ps after the top's clk_fab mean" \
    $partitions [expr {$partitions - [top_mean]}]]
}

# Line up the four partition pins with the latest
foreach driver $port_drivers iterm $port_pins {
  set latest [tcl::mathfunc::max {*}[port_arrivals]]
  delay_to_aim [list [$driver findITerm A]] [expr {$latest - 6.0}] \
    [list rise_arrival [iterm_pin $iterm] clk_fab slow] "[[$iterm getInst] getName] clk_fab pin"
}

# Bring clk_atb to the top's clk_fab mean, every sink within the window and under its own limit
set atb_aim [expr {min([top_mean], $::env(TOP_CTS_ATB_LIMIT) - $atb_half - 10.0)}]
if {$atb_aim - $atb_half < [top_mean] - $window} {
  utl::warn FLW 944 [format "clk_atb can't land within %s ps of the clk_fab mean (%.1f ps) under its limit" $window [top_mean]]
}
delay_to_aim $divider_clocks $atb_aim atb_mean "clk_atb mean"

# Drive each partition's clk_clus pin from a buffer beside it
foreach index {0 1 2 3} {
  set mux [find_inst u_clus_mux$index/u_cell]
  set net [output_net $mux]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set driver [clock_buffer clkbuf_clus$index $::env(TOP_CTS_PORT_BUFFER) $net [iterm_center [lindex $loads 0]]]
  foreach iterm $loads {
    $iterm connect [output_net $driver]
  }
}
estimate_parasitics -placement

# Report the trees and keep them before repair
source $::env(TOP_FLOW)/clock_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb

# Repair setup and hold in the functional mode, with the port budgets from the mean arrivals of the
# built tree
source $::env(TOP_FLOW)/cts_mode.tcl
read_mode $::env(FLOW_SDC)
report_mode func
repair_timing_helper -setup
repair_timing_helper -hold
report_mode func
puts "cts: [hold_buffers] hold buffers for the functional mode"
detailed_placement
check_placement -verbose
global_connect
orfs_write_db $::env(RESULTS_DIR)/4_2_cts.odb
