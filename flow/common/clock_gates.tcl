# Scan enable at the clock gates

# Hold scan_en at every load but the clock gates
# The kit's ICGx1 drops its rising CLK to GCLK arc once SE is a constant, and with it the clock of every
# register behind the gate, which sign-off times. The shift constraints' constant on scan_en is therefore
# moved to the other loads of its buffer tree, the gates' SE pins stay free, since they pass the clock at
# either value, and those pins get a false path.
proc free_clock_gates {who} {
  set port [sta::get_port_pin [get_ports scan_en]]
  sta::pin_sim_logic_value $port
  set value [sta::pin_case_logic_value $port]
  if {$value ni {0 1}} {
    error "scan_en is not held by the shift constraints"
  }

  # Walk the buffer tree from the port
  set held {0 {} 1 {}}
  set gate_pins {}
  set todo [list [list $port $value]]
  while {[llength $todo]} {
    set todo [lassign $todo next]
    lassign $next driver level
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set cell [get_cells [get_full_name [$pin instance]]]
      set master [[$pin instance] liberty_cell]
      if {[$master is_buffer] || [$master is_inverter]} {
        set out [expr {[$master is_inverter] ? 1 - $level : $level}]
        foreach output [get_pins -of_objects $cell -filter {direction == output}] {
          lappend todo [list $output $out]
        }
      } elseif {[get_property $cell is_clock_gate]} {
        lappend gate_pins $pin
      } else {
        dict lappend held $level $pin
      }
    }
    $loads finish
  }

  # Move the constant
  unset_case_analysis [get_ports scan_en]
  foreach level {0 1} {
    if {[llength [dict get $held $level]]} {
      set_case_analysis $level [dict get $held $level]
    }
  }
  if {[llength $gate_pins]} {
    set_false_path -to $gate_pins
  }
  puts "$who: scan_en held at [llength [dict get $held 1]] pins at 1 and [llength [dict get $held 0]] at 0,\
    free at [llength $gate_pins] clock gate pins"
}
