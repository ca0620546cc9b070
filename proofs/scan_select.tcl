# Scan select proof netlist

read_db $::env(PROOF_ODB)
set block [ord::get_db_block]
puts "scan_select: [$block getName] from $::env(PROOF_ODB)"

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# List the input pins that a net reaches, through repeaters
proc loads_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_behind [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# The netlist writes a name without the escapes that the database keeps before brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_flop {inst} {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    utl::error FLW 941 "scan_select: [$inst getName] is a $master, no scan flop"
  }
  return $master
}

# Take the synchronizer first stages by the shift constraints' own pattern
set targets {}
foreach inst [$block getInsts] {
  if {[string match u_fifo.u_wr_sync.meta* [$inst getName]] || [string match u_fifo.u_rd_sync.meta* [$inst getName]]} {
    scan_flop $inst
    dict lappend targets [plain_name $inst] shift
  }
}
set shift_count [dict size $targets]
if {$shift_count == 0} {
  utl::error FLW 942 "scan_select: no synchronizer first stage"
}

# Take every SI pin behind a scan_in port or a lockup latch
set sources {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend sources [$bterm getName] [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup* [$inst getName]]} {
    lappend sources [$inst getName] [[$inst findITerm Q] getNet]
  }
}
foreach {source net} $sources {
  foreach iterm [loads_behind $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI"} {
      utl::error FLW 943 "scan_select: $source reaches [$inst getName]/[[$iterm getMTerm] getName], no SI pin"
    }
    scan_flop $inst
    dict lappend targets [plain_name $inst] func
  }
}
set func_count 0
dict for {name modes} $targets {
  if {"func" in $modes} {
    incr func_count
  }
}
puts "scan_select: $shift_count synchronizer first stages, $func_count flops behind [expr {[llength $sources] / 2}] scan inputs and lockup latches"

# Write the netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set plain $::env(PROOF_NETLIST).plain
write_verilog -remove_cells $physical $plain

# Give each checked flop a cell that carries its check
set input [open $plain]
set output [open $::env(PROOF_NETLIST) w]
set variants {}
set checked 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)(\S+)(\s+)(\\?)(\S+)(\s+\(.*)$} $line -> indent master gap escape name rest]
      && [dict exists $targets $name]} {
    set modes [dict get $targets $name]
    set variant "[join $modes _]_check_$master"
    set line "$indent$variant$gap$escape$name$rest"
    dict set variants $variant [list $modes $master]
    incr checked
  }
  puts $output $line
}
close $input
close $output
file delete $plain
if {$checked != [dict size $targets]} {
  utl::error FLW 944 "scan_select: $checked of [dict size $targets] flops found in the written netlist"
}

# Write the checking cells, and pass the clock through every clock gate, which
# scan_en holds open in shift
set output [open $::env(PROOF_CHECKS) w]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [[$inst getMaster] getName] 1
  }
}
foreach gate [dict keys $gates] {
  puts $output "module $gate (input CLK, input ENA, input SE, output GCLK);"
  puts $output "  assign GCLK = CLK;"
  puts $output "endmodule"
}
dict for {variant entry} $variants {
  lassign $entry modes master
  set shift [expr {"shift" in $modes}]
  set func [expr {"func" in $modes}]
  puts $output "module $variant (input CLK, input D, input SE, input SI, output QN);"
  puts $output "  $master u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));"
  puts $output "  scan_select_check #(.SHIFT($shift), .FUNC($func)) u_check (.D(D), .SE(SE), .SI(SI), .QN(QN));"
  puts $output "endmodule"
}
close $output
puts "scan_select: $checked flops checked, netlist in $::env(PROOF_NETLIST)"
