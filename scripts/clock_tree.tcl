# Clock insertion and skew through the hierarchy

# Load both levels as the flat timing run does
set ::who clock_tree
set ::load_only 1
source [file join [file dirname [info script]] flat_sta.tcl]

# Read the limits
if {![info exists ::env(STA_CLOCK_LIMITS)]} {
  error "STA_CLOCK_LIMITS is not set"
}
set limits {}
foreach {clock insertion skew} $::env(STA_CLOCK_LIMITS) {
  if {![string is double -strict $insertion] || ![string is double -strict $skew]} {
    error "STA_CLOCK_LIMITS has '$clock $insertion $skew', not a clock and two numbers in ps"
  }
  dict set limits $clock [list $insertion $skew]
}
foreach clock {clk_fab clk_atb clk_clus clk_apb} {
  if {![dict exists $limits $clock]} {
    error "STA_CLOCK_LIMITS gives no limits for $clock"
  }
}

# Collect the sinks
# Register clock pins and both clock pins of every SRAM count. The divider's register is an early tap
# of clk_fab with its own arrival target, so it is kept out of the balanced sinks and shown apart, and
# so is the lockup latch that takes the scan chain on from it, which the tree hangs on the same tap.
proc behind_divider {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match scan_lockup* [get_full_name $cell]]} {
    return 0
  }
  set data [get_nets -of_objects [get_pins -of_objects $cell -filter {name == D}]]
  foreach driver [get_pins -quiet -of_objects $data -filter {direction == output}] {
    if {[string match u_atb_div/* [get_full_name $driver]]} {
      return 1
    }
  }
  return 0
}

set divider_pins {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_atb_div/* [get_full_name $pin]] || [behind_divider $pin]} {
    lappend divider_pins $pin
  } else {
    lappend sinks $pin
  }
}
set srams [get_cells -hierarchical * -filter {ref_name == fakeregfile_128x64}]
if {[llength $srams] != 16} {
  error "the design holds [llength $srams] SRAM macros, not 16"
}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter {is_clock == 1}] {
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}
if {![llength $divider_pins]} {
  error "no register of the divider u_atb_div was found"
}
puts "$::who: [llength $sinks] sinks, [llength $srams] SRAMs among them"

# Propagate the arrivals
sta::worst_slack_cmd max

# Find the edge that each sink acts on, once for each library pin
# A latch opens on one edge and is checked on the other, so the edge that launches data counts. The
# SRAM's write clock launches nothing and is taken at its checks.
proc active_edge {pin} {
  global active_edges
  set port [$pin liberty_port]
  if {[info exists active_edges($port)]} {
    return $active_edges($port)
  }
  set launch {}
  set check {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch [$edge role] {
      "Reg Clk to Q" - "Latch En to Q" {
        set kind launch
      }
      setup - hold {
        set kind check
      }
      default continue
    }
    foreach arc [$edge timing_arcs] {
      lappend $kind [$arc from_edge_name]
    }
  }
  $edges finish
  set found [lsort -unique [expr {[llength $launch] ? $launch : $check}]]
  if {[llength $found] != 1} {
    error "[get_full_name $pin] acts on '$found', not on one clock edge"
  }
  set active_edges($port) $found
  return $found
}

# Read the clock arrivals at a pin, less the time of the source edge
# The result is {clock {source_edge {early late}}}, each taken over the paths of one timing side.
proc arrivals {pin transitions} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition $transitions {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
          continue
        }
        if {$kind eq "ideal"} {
          error "$clock is ideal at [get_full_name $pin]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set index [expr {$side eq "min" ? 0 : 1}]
        if {[dict exists $found $clock $edge]} {
          set times [dict get $found $clock $edge]
          set old [lindex $times $index]
          set time [expr {$side eq "min" ? min($old, $time) : max($old, $time)}]
          dict set found $clock $edge [lreplace $times $index $index $time]
        } else {
          dict set found $clock $edge [list $time $time]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Take the insertion at each partition's clk_clus pin from the top cell that drives it
# This counts the short top wire up to the pin into the partition's insertion.
set pin_arrival {}
if {$mode eq "func"} {
  foreach partition $partitions {
    regexp {\d+$} $partition cluster
    set driver ""
    set connected [[get_pins $partition/clk_clus] connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_driver] && [$pin is_leaf]} {
        set driver $pin
      }
    }
    $connected finish
    if {$driver eq ""} {
      error "nothing drives $partition/clk_clus"
    }
    set found [arrivals $driver {rise fall}]
    if {![dict exists $found clk_clus$cluster]} {
      error "clk_clus$cluster does not reach [get_full_name $driver]"
    }
    dict for {edge times} [dict get $found clk_clus$cluster] {
      dict set pin_arrival $partition $edge [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    puts [format "%s: %s/clk_clus driven by %s" $::who $partition [get_full_name $driver]]
  }
}

# Find each root of the tree in shift mode
# scan_clk enters every root through its clock mux, so the mux names the sink's former clock.
set roots {}
if {$mode eq "shift"} {
  set names {u_fab_mux/u_cell/Y clk_fab u_atb_mux/u_cell/Y clk_atb u_apb_mux/u_cell/Y clk_apb}
  foreach partition $partitions {
    regexp {\d+$} $partition cluster
    lappend names u_clus_mux$cluster/u_cell/Y clk_clus$cluster
  }
  foreach {name clock} $names {
    dict set roots [get_pins $name] $clock
  }
}

proc former_clock {pin transition} {
  global roots
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  set clock ""
  while {[$paths has_next] && $clock eq ""} {
    foreach point [[$paths next] pins] {
      if {[dict exists $roots $point]} {
        set clock [dict get $roots $point]
      }
    }
  }
  $paths finish
  return $clock
}

# Measure every sink
# A sink's insertion is its latency midway between the early and the late arrival, so the SDC's
# derates cancel.
puts "$::who: measuring clock arrivals"
set rows {}
set unclocked {}
foreach pin $sinks {
  set transition [active_edge $pin]
  set found [arrivals $pin $transition]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  regexp {^(u_port\d+)/} $name -> partition
  set level [expr {[string match u_port*/* $name] ? $partition : "top"}]
  dict for {clock edges} $found {
    dict for {edge times} $edges {
      set insertion [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      if {$mode eq "shift"} {
        set former [former_clock $pin $transition]
        if {$former eq ""} {
          error "$name is reached through none of the clock muxes"
        }
        set groups [list all $former]
      } elseif {[regexp {^clk_clus(\d+)$} $clock -> cluster]} {
        if {$level ne "u_port$cluster"} {
          error "$clock reaches $name, outside u_port$cluster"
        }
        set insertion [expr {$insertion - [dict get $pin_arrival $level $edge]}]
        set groups [list $clock]
      } elseif {$clock eq "clk_fab"} {
        set groups [list clk_fab "clk_fab $level"]
      } else {
        set groups [list $clock]
      }
      foreach group $groups {
        dict lappend rows $group [list $insertion $name]
      }
    }
  }
}
if {[llength $unclocked]} {
  puts [join [lrange $unclocked 0 19] \n]
  error "[llength $unclocked] sinks have no clock arrival in $mode mode"
}

# Show the divider's own arrival
foreach pin $divider_pins {
  dict for {clock edges} [arrivals $pin [active_edge $pin]] {
    dict for {edge times} $edges {
      puts [format "%s: divider %s on %s at %.1f ps" $::who [get_full_name $pin] $clock \
        [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
    }
  }
}

# Judge each clock against its limits
proc row_limits {group} {
  global limits mode
  if {$mode eq "shift" || [llength $group] > 1} {
    return {}
  }
  regsub {^clk_clus\d+$} $group clk_clus clock
  if {[dict exists $limits $clock]} {
    return [dict get $limits $clock]
  }
  return {}
}

set failures {}
set extremes {}
puts "\nClock trees, mode $mode, corner $corner (ps)\n"
puts [format "%-16s %7s %10s %10s %8s %10s %8s  %s" clock sinks "min ins" "max ins" skew "ins limit" "skew lim" result]
foreach group [lsort [dict keys $rows]] {
  set sorted [lsort -real -index 0 [dict get $rows $group]]
  lassign [lindex $sorted 0] early early_sink
  lassign [lindex $sorted end] late late_sink
  set skew [expr {$late - $early}]
  set bounds [row_limits $group]
  set result "record"
  if {[llength $bounds]} {
    lassign $bounds insertion_limit skew_limit
    set result PASS
    if {$late > $insertion_limit} {
      set result FAIL
      lappend failures [format "%s insertion %.1f ps over %s" $group $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set result FAIL
      lappend failures [format "%s skew %.1f ps over %s" $group $skew $skew_limit]
    }
  } else {
    set insertion_limit -
    set skew_limit -
  }
  if {$mode eq "func" && [llength $group] == 1 && ![llength $bounds]} {
    set result FAIL
    lappend failures "$group reaches [llength $sorted] sinks and has no limit"
  }
  puts [format "%-16s %7d %10.1f %10.1f %8.1f %10s %8s  %s" $group [llength $sorted] $early $late $skew \
    $insertion_limit $skew_limit $result]
  lappend extremes [format "%-16s earliest %8.1f %s" $group $early $early_sink]
  lappend extremes [format "%-16s latest   %8.1f %s" $group $late $late_sink]
}
if {![dict size $rows]} {
  error "no sink was measured"
}
set expected [concat clk_fab clk_atb clk_apb [lmap partition $partitions { string map {u_port clk_clus} $partition }]]
if {$mode eq "shift"} {
  lappend expected all
}
foreach group $expected {
  if {![dict exists $rows $group]} {
    error "$group reaches no sink in $mode mode"
  }
}
puts "\nExtreme sinks\n[join $extremes \n]"

# Give the verdict
puts "\n$::who: not checked here: clock slew, the divider's own arrival target and atb_clk at its port"
if {[llength $failures]} {
  puts "\n$::who: $mode $corner FAIL: [join $failures {; }]"
  exit 1
}
set note [expr {$::env(STA_PARASITICS) eq "none" ? ", without parasitics" : ""}]
puts "\n$::who: $mode $corner PASS$note"
