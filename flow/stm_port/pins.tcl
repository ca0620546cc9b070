# stm_port pin placement

# West edge, north to south: the AW channel, the clk_clus clock and reset at
# mid height, then the W and B channels
set west_order {
  axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awvalid axi_awready
  clk_clus clus_rst_n
  axi_wdata axi_wstrb axi_wlast axi_wvalid axi_wready
  axi_bid axi_bresp axi_bvalid axi_bready
}

# East edge, north to south: timestamp and configuration, triggers and
# flush, clk_fab at mid height, then the FIFO control interface that faces
# the top's column, and scan at the south end
set east_order {
  ts_value cfg_loaded cfg_enable cfg_master_en cfg_trig_en cfg_trig_channel cfg_trig_mask
  trig_match flush_req flush_done
  clk_fab fab_rst_n
  fifo_busy drop_valid drop_master pkt_valid pkt_master pkt_word
  scan_mode scan_en scan_in scan_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

# The ports of each bus, lowest bit first
proc port_names {block bus} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      lappend names [list -1 $name]
    } elseif {[regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
      lappend names [list $bit $name]
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "stm_port pins: no port matches $bus"
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Spread the pins of one edge evenly over M4 tracks, north to south
proc place_edge {block edge order x top bottom} {
  set names {}
  foreach bus $order {
    lappend names {*}[port_names $block $bus]
  }
  set track_pitch 0.048
  set track_offset 0.012
  set first [expr {int(ceil(($top - $track_offset) / $track_pitch)) - 1}]
  set last [expr {int(floor(($bottom - $track_offset) / $track_pitch)) + 1}]
  set tracks [expr {$first - $last}]
  set step [expr {double($tracks) / ([llength $names] - 1)}]
  if {$step < 2.0} {
    utl::error FLW 902 "stm_port pins: [llength $names] pins do not fit the $edge edge"
  }
  set index 0
  foreach name $names {
    set track [expr {$first - int(round($index * $step))}]
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    incr index
  }
  puts "stm_port pins: [llength $names] on the $edge edge, every [format %.1f $step] M4 tracks"
}

# Keep the pins 2 um clear of the corners
set corner 2.0
place_edge $block west $west_order $die_left \
  [expr {$die_top - $corner}] [expr {$die_bottom + $corner}]
place_edge $block east $east_order $die_right \
  [expr {$die_top - $corner}] [expr {$die_bottom + $corner}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 903 "stm_port pins: [$bterm getName] is on neither edge"
  }
}
