# Top figures after a stage
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::top_stage]} {
  set ::top_stage [file rootname [file tail $::env(TOP_OUTPUT)]]
  set database [dict get {synth 1_synth.odb place 3_place.odb} $::top_stage]
  set sdc [dict get {synth 1_synth.sdc place 3_place.sdc} $::top_stage]
  load_design $database $sdc
  if {$::top_stage eq "place"} {
    estimate_parasitics -placement
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(WORK_HOME)/reports/$::top_stage.txt
file mkdir [file dirname $report_file]
set ::report [open $report_file.partial w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [string trim [sta::redirect_string_end]]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

say "stage $::top_stage"

# Count the top's own cells by kind and threshold voltage
set count [dict create cells 0 flops 0 taps 0 buffers 0 L 0 R 0 SL 0]
set cell_area 0.0
set sram_area 0.0
set port_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$name eq "stm_port"} {
    set port_area [expr {$port_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr count taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  dict incr count cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr count $flavour
  }
  if {[$master isSequential]} {
    dict incr count flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr count buffers
  }
}
set cells [dict get $count cells]
say [format "cells %d (flops %d, buffers %d), area %.1f um2, taps %d (%.1f um2)" \
  $cells [dict get $count flops] [dict get $count buffers] $cell_area [dict get $count taps] $tap_area]
say [format "threshold LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" [dict get $count L] \
  [dict get $count R] [dict get $count SL] [expr {$cells ? 100.0 * [dict get $count SL] / $cells : 0}]]

# Utilization of the top region
set die [$block getDieArea]
if {[$die dx] > 0} {
  set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
  set region [expr {$die_area - $port_area}]
  say [format "die %.3f x %.3f um, top region %.0f um2, utilization %.1f%% with SRAMs, %.1f%% of the free rows" \
    [microns [$die dx]] [microns [$die dy]] $region [expr {100.0 * ($cell_area + $sram_area) / $region}] \
    [expr {100.0 * $cell_area / ($region - $sram_area)}]]
}

# Setup at the slow corner and hold at the fast one, clocks ideal until the tree is built
say [capture {report_wns -digits 3}]
say [capture {report_tns -digits 3}]
say [capture {report_worst_slack -min -digits 3}]
say "worst setup paths, slow corner"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 12 -endpoint_path_count 1 \
    -sort_by_slack] {
  say [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Half perimeter of a net, from its pin centres
proc net_length {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Wires and slack where the floorplan decides them
proc placed_figures {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  # AXI paths between the west pins and the partitions
  foreach cluster {0 1 2 3} {
    set longest 0.0
    set longest_name ""
    set total 0.0
    set ports 0
    foreach bterm [$block getBTerms] {
      if {![string match axi${cluster}_* [$bterm getName]]} continue
      set net [$bterm getNet]
      set length [net_length $net]
      # Follow a port buffer to the partition pin
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "stm_port"} continue
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] || ([$other isInputSignal] && [$bterm getIoType] eq "OUTPUT")} {
            if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
              set length [expr {$length + [net_length [$other getNet]]}]
            }
          }
        }
      }
      incr ports
      set total [expr {$total + $length}]
      if {$length > $longest} {
        set longest $length
        set longest_name [$bterm getName]
      }
    }
    set inputs [get_ports -filter "direction == input" axi${cluster}_*]
    set outputs [get_ports -filter "direction == output" axi${cluster}_*]
    # Read each slack at once: the next search frees the paths of the last one
    set in_slack [get_property [lindex [find_timing_paths -from $inputs -path_delay max -corner slow] 0] slack]
    set out_slack [get_property [lindex [find_timing_paths -to $outputs -path_delay max -corner slow] 0] slack]
    set hold_slack [get_property [lindex [find_timing_paths -from $inputs -path_delay min -corner fast] 0] slack]
    say [format "axi%d: %d ports, wire mean %.1f um, longest %.1f um (%s), slack in %.1f out %.1f ps, hold in %.1f ps" \
      $cluster $ports [expr {$total / $ports}] $longest $longest_name $in_slack $out_slack $hold_slack]
  }

  # Trigger outputs
  foreach path [find_timing_paths -to [get_ports trig_out*] -path_delay max -corner slow -endpoint_path_count 1 \
      -group_path_count 4] {
    set start [get_property $path startpoint]
    set inst [sta::sta_to_db_inst [$start instance]]
    set where ""
    if {$inst ne "NULL" && $inst ne ""} {
      set where [format " (start %.1f um from the east edge)" \
        [microns [expr {[$die xMax] - [lindex [$inst getLocation] 0]}]]]
    }
    say [format "trigger: %8.1f ps  %s -> %s%s" [get_property $path slack] [get_full_name $start] \
      [get_full_name [get_property $path endpoint]] $where]
  }

  # Into the trigger output registers
  set registers {}
  foreach path [find_timing_paths -to [get_ports trig_out*] -path_delay max -corner slow -endpoint_path_count 1 \
      -group_path_count 4] {
    lappend registers [get_full_name [[get_property $path startpoint] instance]]
  }
  foreach register [lsort -unique $registers] {
    set path [lindex [find_timing_paths -to [get_pins $register/D] -path_delay max -corner slow] 0]
    say [format "trigger register: %8.1f ps  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # Clock roots and the divider, for the tree to come
  foreach name {u_fab_mux/u_cell u_atb_div/u_out u_atb_mux/u_cell u_apb_mux/u_cell} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lassign [$inst getLocation] x y
    say [format "clock cell %s at %.1f %.1f" $name [microns $x] [microns $y]]
  }

  # ATB outputs
  set path [lindex [find_timing_paths -to [get_ports atb_*] -path_delay max -corner slow] 0]
  say [format "atb outputs: %.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

}
# Static drop on the grid at the slow corner
# The SRAMs take the specification's 2 mW each and each partition TOP_PORT_POWER_MW, the figure of
# its own sign-off power analysis. M8 and M9 get the extraction rules' resistance, which the platform leaves out.
proc static_drop {} {
  set block [ord::get_db_block]
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
      stm_port { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_PORT_POWER_MW) / 1000.0}] }
    }
  }
  set supply [expr {$::env(WC_VOLTAGE)}]
  foreach net {VDD VSS} {
    set file $::env(WORK_HOME)/reports/$::top_stage.$net.voltage.csv
    analyze_power_grid -net $net -corner slow -voltage_file $file
    set worst 0.0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      set volts [lindex $fields end]
      if {![string is double -strict $volts]} continue
      set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
      set worst [expr {max($worst, $drop)}]
    }
    close $channel
    say [format "static drop %s: %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] \
      [expr {100 * $worst / $supply}] $supply]
  }
}

if {$::top_stage ne "synth"} {
  placed_figures
  if {$::top_stage eq "place"} {
    static_drop
  }
  source $::env(TOP_FLOW)/picture.tcl
  save_picture $::env(WORK_HOME)/reports/$::top_stage.png [expr {$::top_stage eq "grt" ? $::top_congestion : ""}]
}

close $::report
file rename -force $report_file.partial $report_file
