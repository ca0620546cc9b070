# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_plain.odb 5_4_route_plain.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  return "[expr {([clock seconds] - $::started) / 60}] min"
}

# Parasitics of the router's wires, extracted in a session of their own
# Each corner gets the SPEF by read_spef -corner. Read once for all corners,
# the fast corner's hold came out 6 ps off sign-off's. The rules and via
# resistances are the ones that sign-off extracts with, so the start equals
# its timing.
set spef $::env(OBJECTS_DIR)/5_4_route_plain.spef

# Record the cells before any change
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Parasitics: the extraction for every old net, placement estimates for the
# nets of new cells, which no SPEF holds until the end
# Marked as placement estimates, the extracted nets stay as read, and the
# resizer estimates each net that it changes.
set stale 1
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  est::set_parasitics_src placement
  if {!$::stale} return
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
}

# Free the clock gates from scan_en in shift mode, as the clock-tree repair does
source [file join [file dirname [info script]] clock_gates.tcl]
set label "$::env(DESIGN_NAME) eco"

# Load one mode's constraints, as sign-off reads them
# clear_sta drops the parasitics and the port delays, so both are read again,
# and the record of reference-pin delays that the constraints helper keeps is
# cleared with them. The parasitics are read once more after the SDC, because
# the timer keeps the reduced models it made for the port budgets.
proc read_mode {mode} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_parasitics
  set ::clock_tree_built 1
  # The flow's switch frees the test controls in the functional constraints, so it is hidden while they
  # are read, which holds scan_mode and scan_en at 0 as sign-off does.
  if {$mode eq "func"} {
    set switch $::env(ECO_FLOW_SWITCH)
    set saved $::env($switch)
    unset ::env($switch)
    read_sdc $::env(ECO_FUNC_SDC)
    set ::env($switch) $saved

    # Leave hold to and from divided clocks to single-corner sessions
    # With both corners loaded, the timer gives a divided clock the other corner's latency up to its
    # divider. It read hold misses of up to 102 ps at clk_atb and atb_clk where a session of one corner
    # found none, and their repair put in 2,991 buffers (run kunzum_stm-14). The tree stage
    # repairs these paths one corner at a time, and the final figures check them the same way.
    if {[info exists ::env(ECO_DIVIDED_CLOCKS)] && $::env(ECO_DIVIDED_CLOCKS) ne ""} {
      set divided [get_clocks $::env(ECO_DIVIDED_CLOCKS)]
      set_false_path -hold -from $divided
      set_false_path -hold -to $divided
    }
  } else {
    read_sdc $::env(ECO_SHIFT_SDC)
    free_clock_gates $::label
  }
  read_parasitics
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set ::mode $mode
}

proc report_mode {stage} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set value [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $value < $worst} {
          set worst $value
        }
      }
      set slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      set ends [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "%s: %-6s %-5s %-4s %-5s worst %7s ps, %4d failing endpoints" \
        $::label $stage $::mode $corner [dict get {max setup min hold} $side] $slack $ends]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set slews [regexp -all {VIOLATED} [sta::redirect_string_end]]
    puts [format "%s: %-6s %-5s %-4s slew  %d pins over the limit" $::label $stage $::mode $corner $slews]
  }
}

# Timing before the ECO
read_mode shift
report_mode before
read_mode func
report_mode before

# Repair slew
# Routed wires raised slew past the Liberty's 0.32 ns on the far pins of long and high-fanout nets at
# both levels (runs stm_port-12 and kunzum_stm-12), so repair_design aims 20% below it.
# Take the layers that the floorplan gave the router, for clock nets too, since the session does not
# keep them. Rerouted on every layer, the partition's clock nets went down to M1 and M2 and left 374
# spacing and short violations with the rails.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
puts "$label: repaired slew, [elapsed]"

# Repair hold in shift mode first
# The shift constraints leave the scan flops' functional D pins out, so what
# is left is the scan path into SI, the lockup latches and the ports. Their
# buffers sit on no functional path, and the functional repair that follows
# sees them.
read_mode shift
report_mode repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_mode repair
puts "$label: repaired shift hold, [elapsed]"

# Repair setup, then hold in functional mode
# Buffers are kept and pins not swapped, so that every changed net belongs to a
# new cell and gets a placement estimate after the mode changes.
read_mode func
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap \
  -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_mode repair
puts "$label: repaired functional timing, [elapsed]"

# Repair shift hold once more where the level asks for it
# The functional setup repair can swap out hold buffers that shift needs. At the top it replaced the
# four on the enable of the ATB output clock gate, whose clock comes about 600 ps later in shift, and
# left shift hold at -77.8 ps (run kunzum_stm-15).
if {[info exists ::env(ECO_SHIFT_AGAIN)] && $::env(ECO_SHIFT_AGAIN)} {
  read_mode shift
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_mode repair
  read_mode func
  report_mode repair
  puts "$label: repaired shift hold again, [elapsed]"
}

# Legalize the new and resized cells only
# They keep two sites from their neighbours. Placed against an old flop, a hold buffer took the
# access point of its SE pin (DRT-1231), and the router, started again, left hundreds of
# violations around the partition's clock buffers.
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {![[$inst getMaster] isFiller]} {
    lappend fresh [$inst getName]
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[llength $fresh]} {
  set_placement_padding -instances [get_cells $fresh] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose cells are new, resized or moved
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "$label: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# Route the changed nets
proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
strip_wires [dict values $touched]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "$label: global route, [elapsed]"

# Route every net again from its guide where the level asks for it
# On the partition the router kept between 374 and 880 violations beside the untouched clock buffers
# and rails, however few nets the ECO had changed, and did not converge in 64 passes (run
# stm_port-13). Routed afresh from the guides, the whole block converges as in its first route.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  strip_wires $nets
  puts "$label: every net's wires removed, [llength $nets] nets to route from their guides"
}

# Detailed route on the flow's thread count
# A pin can lose its access point on a net that the ECO never touched
# (DRT-1231), which stops the router. The nets of that pin's cell lose their
# wires too, and the router starts again.
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
foreach {name flag} {OR_SEED -or_seed DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args $flag $::env($name)
  }
}
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  set stuck {}
  if {[file exists $log]} {
    set stream [open $log]
    set text [read $stream]
    close $stream
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend stuck [join [lrange [split $pin /] 0 end-1] /]
    }
  }
  if {$attempt == 3 || ![llength $stuck]} {
    error "detailed_route failed: $message"
  }
  set nets {}
  foreach name [lsort -unique $stuck] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  puts "$label: DRT-1231 at [join [lsort -unique $stuck]], routing [llength $nets] more nets again"
  strip_wires $nets
}
puts "$label: detailed route, [elapsed]"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_5_eco.odb

# Timing after the ECO, on the new wires
# The database is written, so the extraction may reorder its wires here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_5_eco.spef
write_spef $spef
set stale 0
read_mode shift
report_mode after
read_mode func
report_mode after
puts "$label: done, [elapsed]"
