# Clock arrival figures
if {[info commands ::clock_arrival::edges] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no instance $name"
  }
  return $inst
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late arrival of a rising clock edge at a pin, in ps, for one clock and corner
proc rise_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  return [rise_arrival_found $pin $clock $corner]
}

proc rise_arrival_found {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key name at edge
    if {$name eq $clock && $at eq $corner && $edge eq "rise"} {
      set found [expr {$time * 1e12}]
    }
  }
  return $found
}

# The divider's register, an early tap of clk_fab outside its balanced sinks
proc divider_register {} {
  set inst [find_inst u_atb_div/u_out]
  while {![[$inst getMaster] isSequential]} {
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return $inst
}

# Register clock pins of a clock, macros, the divider and its lockup latch left out
proc register_clock_pins {clock} {
  set tap [[[divider_register] findITerm CLK] getNet]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne $tap} {
      lappend pins $pin
    }
  }
  return $pins
}

# Minimum, mean and maximum of the arrivals at pins, each with an offset in ps
proc arrival_spread {pins clock corner {offset 0.0}} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set time [rise_arrival_found $pin $clock $corner]
    if {$time ne ""} {
      lappend values [expr {$time + $offset}]
    }
  }
  if {![llength $values]} {
    return {}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc format_spread {label spread} {
  if {![llength $spread]} {
    return [format "%-28s no arrivals" $label]
  }
  lassign $spread count low mean high
  return [format "%-28s %5d sinks, arrival %6.1f to %6.1f ps, mean %6.1f, skew %5.1f" \
    $label $count $low $high $mean [expr {$high - $low}]]
}

# Read the partition's insertion from its timing view
# The slow and fast views carry it as min_clock_tree_path and max_clock_tree_path on clk_fab, of which
# the rising edge counts.
proc view_insertion {corner {side max}} {
  set channel [open $::env(TOP_PORT_VIEWS)/stm_port_$corner.lib]
  set text [read $channel]
  close $channel
  set pin [string first {pin("clk_fab")} $text]
  set arc [string first ${side}_clock_tree_path $text $pin]
  if {$pin < 0 || $arc < 0} {
    utl::error FLW 941 "stm_port_$corner.lib has no ${side}_clock_tree_path on clk_fab"
  }
  regexp {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $arc end] -> value
  return $value
}

# Register clock pins that a clock net reaches through buffers and clock gates
proc sinks_behind {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      lappend pins {*}[sinks_behind [[$inst getFirstOutput] getNet]]
    } elseif {[regexp {^(SDF|DFF|DLL)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}
