# stm_port clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M4 and M5, where the tree routes
# The platform's default clock resistance is that of the lower layers, which
# makes the builder add buffers that the routed tree does not need.
set_wire_rc -clock -layers {M4 M5}

repair_clock_inverters

# Note each clock gate's clock before the tree
set block [ord::get_db_block]
set gate_clock {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set gate_clock [$inst getName] [$net getName]
    }
  }
}

# Build the clk_fab and clk_clus trees
# Without -clk_nets the builder traces each clock through its clock gates and
# balances the gated registers with the free ones. Listing the gated nets
# makes each of them a tree of its own, which left the free clk_clus
# registers 21 ps ahead of the gated ones. The builder's -balance_levels left
# the clock pin of one gate of the encoder unconnected (run stm_port-13), so it
# is not used.
clock_tree_synthesis \
  -root_buf $::env(PORT_CTS_ROOT_BUF) \
  -buf_list $::env(PORT_CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(PORT_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(PORT_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Reconnect clock gates that the latency balancing left without a clock
# The builder wired one delay buffer to only one of the two clock gates of an
# encoder state, which left 16 registers unclocked (run stm_port-13, and again
# without -balance_levels). Such a gate joins the delay net of the nearest gate
# of the same clock, so that its branch is delayed like its neighbours'. The
# branch means below show where it lands.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {name clock} $gate_clock {
  set inst [$block findInst $name]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} continue
  lassign [centre $inst] x y
  set best NULL
  set best_distance 0
  dict for {other other_clock} $gate_clock {
    if {$other eq $name || $other_clock ne $clock} continue
    set other_inst [$block findInst $other]
    set net [[$other_inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match delaynet_* [$net getName]]} continue
    lassign [centre $other_inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "stm_port cts: $name lost its clock $clock in the tree, and no delayed gate of that clock is near"
  }
  $pin connect $best
  puts "stm_port cts: $name had no clock after the tree, joined to [$best getName]"
}

# Stop on any register or clock gate left without a clock
set open {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "CLOCK" && [$pin getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "stm_port cts: clock pins without a net: [join $open {, }]"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each clock's arrival by branch, at the slow corner
# A branch is the registers behind one clock gate, or those that no gate
# drives.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
        break
      }
    }
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return free
}

foreach clock {clk_clus clk_fab} {
  set count [dict create free 0]
  set total [dict create free 0.0]
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $count $branch]} {
      dict set count $branch 0
      dict set total $branch 0.0
    }
    dict incr count $branch
    dict set total $branch [expr {[dict get $total $branch] + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  set means {}
  dict for {branch sinks} $count {
    if {$sinks > 0} {
      lappend means [expr {[dict get $total $branch] / $sinks}]
    }
  }
  set free [dict get $count free]
  puts [format "stm_port cts: %s %d branches, arrival %.1f to %.1f ps, branch means %.1f to %.1f ps" \
    $clock [llength $means] $earliest $latest \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  puts [format "stm_port cts: %s %d free registers, mean %.1f ps" $clock $free \
    [expr {[dict get $total free] / max(1, $free)}]]
}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_trees.odb
