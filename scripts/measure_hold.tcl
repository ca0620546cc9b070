# Hold buffers of a level

source [file join [file dirname [info script]] measure_common.tcl]
set ::measure::script measure_hold
set ::measure::root [file dirname [file dirname [file normalize [info script]]]]

set ::measure::causes {fab_atb "clk_fab to clk_atb" sram "SRAM pins" scan "scan chains" ports "partition ports" other other}

# List the Liberty files of a corner as the flow reads them
proc libraries {corner} {
  set folder [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $folder/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${date}.lib.gz
    }
    lappend files $folder/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  }
  if {$::measure::level eq "kunzum_stm"} {
    lappend files $folder/fakeregfile_128x64.lib [setting MEASURE_VIEWS]/stm_port_${corner}.lib
  }
  return $files
}

proc load_parasitics {} {
  if {$::measure::spef ne ""} {
    read_spef $::measure::spef
    return "read from $::measure::spef"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

# Name a path pin as {port NAME} or {MASTER PIN}
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  return [list [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]]
}

proc is_sram {owner} {
  return [string match fakeregfile* [lindex $owner 0]]
}

proc is_scan_end {owner} {
  lassign $owner master pin
  return [expr {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
    || ($master eq "stm_port" && [string match scan_in* $pin]) || ($master eq "port" && [string match scan_out* $pin])}]
}

proc is_scan_start {owner} {
  lassign $owner master pin
  return [expr {($master eq "port" && [string match scan_in* $pin]) || ($master eq "stm_port" && [string match scan_out* $pin])
    || [string match DLL* $master]}]
}

proc is_partition_port {owner} {
  set master [lindex $owner 0]
  return [expr {$master eq ($::measure::level eq "stm_port" ? "port" : "stm_port")}]
}

# Find a hold path's cause from its clocks and its first and last pins
# Paths in both directions between clk_fab and clk_atb count, and atb_clk stands for clk_atb at the
# ATB ports. The first cause that fits wins, in the order of the table.
proc cause {starts end start_clock end_clock} {
  set clocks [list $start_clock $end_clock]
  if {("clk_fab" in $clocks) && ([lsearch -regexp $clocks {^(clk_atb|atb_clk)$}] >= 0)} {
    return fab_atb
  }
  set end [owner $end]
  set starts [lmap pin $starts {owner $pin}]
  if {[is_sram $end] || [lsearch -exact [lmap start $starts {is_sram $start}] 1] >= 0} {
    return sram
  }
  if {[is_scan_end $end] || [lsearch -exact [lmap start $starts {is_scan_start $start}] 1] >= 0} {
    return scan
  }
  if {[is_partition_port $end] || [lsearch -exact [lmap start $starts {is_partition_port $start}] 1] >= 0} {
    return ports
  }
  return other
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_property $clock name]
}

# Note the cause of a path on each hold buffer it passes, keeping each buffer's worst path
proc note_path {path mode found} {
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set slack [get_property $path slack]
  set hits {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $::measure::outputs $name] && ![dict exists $::measure::classified [dict get $::measure::outputs $name]]} {
      lappend hits [dict get $::measure::outputs $name]
    }
  }
  if {![llength $hits]} {
    return $found
  }
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set reason [cause [lrange $pins 0 1] [lindex $pins end] $start_clock $end_clock]
  set text "[get_full_name [lindex $pins 0]] ($start_clock) -> [get_full_name [lindex $pins end]] ($end_clock)"
  foreach buffer $hits {
    if {![dict exists $found $buffer] || $slack < [lindex [dict get $found $buffer] 1]} {
      dict set found $buffer [list $reason $slack $mode $text]
    }
  }
  return $found
}

proc main {} {
  set block [open_level {stm_port kunzum_stm}]
  set limit [dict get {stm_port 8.0 kunzum_stm 10.0} $::measure::level]
  set work [setting MEASURE_WORK]
  file mkdir $work

  # Sum hold buffer and cell areas
  # repair_timing names each hold buffer hold<n>, and the clock tree's buffers are clkbuf_*.
  set cell_area 0.0
  set buffer_area [dict create]
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match hold* [$inst getName]]} {
      dict set buffer_area [$inst getName] [master_area $master]
    }
    if {[string match clkbuf_* [$inst getName]]} {
      incr clock_buffers
    }
  }
  set buffers [dict keys $buffer_area]
  set total_area [tcl::mathop::+ 0.0 {*}[dict values $buffer_area]]
  set share [expr {100.0 * $total_area / $cell_area}]
  say [format "  %d hold buffers (instances hold*), %.1f um2 of %.1f um2 of standard cells" \
    [llength $buffers] $total_area $cell_area]

  # Read the Liberty of one corner
  # With both corners in one session the timer gives clk_atb the slow corner's latency up to the
  # divider at the fast corner too, which shows hold misses that the layout does not have.
  set corner [setting MEASURE_CORNER]
  if {$corner ni {slow fast}} {
    error "MEASURE_CORNER is $corner, not slow or fast"
  }
  set log [file join $work $::measure::level.$corner.liberty.log]
  say "  reading the Liberty of the $corner corner, messages in $log"
  define_corners $corner
  sta::redirect_file_begin $log
  foreach corner [list $corner] {
    foreach file [libraries $corner] {
      if {![file isfile $file]} {
        sta::redirect_file_end
        error "no Liberty file $file"
      }
      read_liberty -corner $corner $file
    }
  }
  sta::redirect_file_end
  if {![ord::db_has_tech] || [llength [get_cells *]] == 0} {
    error "the design did not link"
  }
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl

  # Propagate clocks once the tree is built
  set ::clock_tree_built [expr {$clock_buffers > 0}]
  say [expr {$::clock_tree_built ? "  clock tree found ($clock_buffers clkbuf cells), clocks propagated"
    : "  no clock tree (no clkbuf cells), clocks ideal"}]

  # Extract a routed database once, unless the flow's SPEF is given
  set ::measure::spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed && $::measure::spef eq ""} {
    say "  extracting parasitics of the routed database"
    set ::measure::spef [file join $work $::measure::level.$corner.spef]
    file delete -force $::measure::spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting FLOW_HOME]/platforms/asap7/rcx_patterns.rules
    write_spef $::measure::spef
    if {![file isfile $::measure::spef]} {
      error "the extraction wrote no SPEF"
    }
  }

  # Find the buffers' output pins
  set ::measure::outputs [dict create]
  foreach buffer $buffers {
    set pin [get_pins -quiet -of_objects [get_cells $buffer] -filter "direction == output"]
    if {[llength $pin] != 1} {
      error "hold buffer $buffer has no single output pin"
    }
    dict set ::measure::outputs [get_full_name $pin] $buffer
  }

  set ::measure::classified [dict create]
  foreach mode {func shift} {
    set sdc [file join $::measure::root constraints $::measure::level.$mode.sdc]
    say "  mode $mode: $sdc"

    # Read the mode's constraints
    # Clearing the constraints also clears the parasitics and the reference pins that the port
    # budgets' arrival procedure noted. PORT_FLOW and PORT_VIEW would leave scan_en free in the
    # partition's constraints, so they are removed to time them as sign-off reads them.
    if {$mode ne "func"} {
      sta::clear_sta
    }
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
    unset -nocomplain ::env(PORT_FLOW) ::env(PORT_VIEW)
    read_sdc $sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    say "    parasitics [load_parasitics]"

    # Count buffers on timed paths
    set timed 0
    dict for {pin buffer} $::measure::outputs {
      if {[get_property [get_pins $pin] slack_min] ne "INF"} {
        incr timed
      }
    }
    foreach corner [list $corner] {
      set worst [worst_slack -min -scene $corner]
      say [format "    %-5s %-4s worst hold slack %8.2f ps, %d of %d hold buffers on paths timed in this mode" \
        $mode $corner $worst $timed [llength $buffers]]
      if {$worst < 0} {
        say "    note  hold is not met here, so the buffers do not yet cover the repair this corner needs"
      }
    }

    # Trace each endpoint's worst hold path, then search through each buffer left over
    if {[dict size $::measure::classified] == [llength $buffers]} continue
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
      set found [note_path $path $mode $found]
    }
    set searched 0
    dict for {pin buffer} $::measure::outputs {
      if {[dict exists $::measure::classified $buffer] || [dict exists $found $buffer]} continue
      if {[get_property [get_pins $pin] slack_min] eq "INF"} continue
      incr searched
      foreach path [find_timing_paths -through [get_pins $pin] -path_delay min] {
        set found [note_path $path $mode $found]
      }
    }
    set ::measure::classified [dict merge $::measure::classified $found]
    say "    [dict size $found] buffers traced on $mode hold paths ($searched by a search through the buffer)"
  }

  # Trace the netlist around buffers on no timed path
  set untimed 0
  dict for {pin buffer} $::measure::outputs {
    if {[dict exists $::measure::classified $buffer]} continue
    incr untimed
    set input [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]
    set ends [get_fanout -from [get_pins $pin] -endpoints_only -flat]
    set starts [get_fanin -to $input -startpoints_only -flat]
    set reason other
    foreach end $ends {
      set reason [cause $starts $end - -]
      if {$reason ne "other"} break
    }
    dict set ::measure::classified $buffer [list $reason INF netlist "[llength $starts] startpoints -> [llength $ends] endpoints"]
  }
  if {$untimed} {
    say "  $untimed buffers lie on no timed hold path and are classified by their netlist fan-in and fan-out"
  }

  # Tabulate area by cause
  say [format "  %-20s %7s %9s %7s  %s" cause buffers area_um2 share "worst hold path through one of them"]
  foreach {key name} $::measure::causes {
    set count 0
    set area 0.0
    set example ""
    set worst INF
    dict for {buffer entry} $::measure::classified {
      lassign $entry reason slack mode text
      if {$reason ne $key} continue
      incr count
      set area [expr {$area + [dict get $buffer_area $buffer]}]
      if {$example eq "" || ($slack ne "INF" && ($worst eq "INF" || $slack < $worst))} {
        set worst $slack
        set example [expr {$slack eq "INF" ? "$buffer: $text ($mode)"
          : [format "%s: %s (%s, %.1f ps)" $buffer $text $mode $slack]}]
      }
    }
    say [string trimright [format "  %-20s %7d %9.2f %6.2f%%  %s" $name $count $area \
      [expr {100.0 * $area / $cell_area}] $example]]
  }
  item [expr {$share < $limit}] [format "hold buffers %.2f%% of standard-cell area, limit under %.0f%%" $share $limit]
}

finish [catch main result] $result
