# Insertion of the partition's clocks, read from its timing views
#
# write_timing_model gives each clock pin of stm_port a min_clock_tree_path and a
# max_clock_tree_path arc: the earliest and latest arrival at the partition's
# registers, counted from the pin. Their midpoint on the rising edge stands in
# for the registers' mean arrival once the pin's own arrival is added. It is
# not the mean itself: with views written from extracted wires it lay 2.6 ps
# (slow) and 1.1 ps (fast) above the flat mean of run stm_port-12.

# The folder of the views: the flow's, or the committed copies beside the constraints
proc stm_port_views {} {
  if {[info exists ::env(TOP_PORT_VIEWS)]} {
    return $::env(TOP_PORT_VIEWS)
  }
  return [file normalize [file join [file dirname [info script]] .. views stm_port]]
}

# The corners whose views the session has loaded, by the libraries' names (stm_port_slow and so on)
proc stm_port_view_corners {} {
  set corners {}
  foreach corner {slow typical fast} {
    if {[sta::find_liberty stm_port_$corner] ne "NULL"} {
      lappend corners $corner
    }
  }
  if {![llength $corners]} {
    error "stm_port_insertion: no stm_port timing view is loaded"
  }
  return $corners
}

# Mean of the rising min_clock_tree_path and max_clock_tree_path arcs of one clock pin, in ps
proc stm_port_insertion {views corner pin} {
  set path [file join $views stm_port_$corner.lib]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "stm_port_insertion: $path has no pin $pin"
  }
  set values {}
  foreach side {min max} {
    set arc [string first ${side}_clock_tree_path $text $start]
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {$arc < 0 || ($next >= 0 && $arc > $next)
        || ![regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} [string range $text $arc end] -> value]} {
      error "stm_port_insertion: $path gives $pin no ${side}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
