# stm_port views for the top

# One session for each view: with both corners loaded, the fast model
# would get the slow corner's clock-to-output.
set view $::env(PORT_VIEW)
set views $::env(PORT_VIEWS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$view ne "abstract"} {
  foreach lib $::env([string toupper $view]_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(PORT_ODB)

# Abstract: obstruct every routing layer of the partition over the whole
# block, so that the top routes above M5 there and never between the
# partition's own wires
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/stm_port.lef
  puts "stm_port views: abstract written to $views/stm_port.lef"
  exit
}

# Timing model: the functional constraints with the test controls free and
# without drivers, which write_timing_model would count into every arc
# The clocks are propagated through the built trees, so every arc carries
# the partition's own insertion delay.
set ::env(PORT_VIEW) $view
set ::clock_tree_built 1
read_sdc $::env(PORT_ROOT)/constraints/stm_port.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
# extract_parasitics alone leaves every net of the timer unannotated, so the
# model would carry pin capacitance only. Read the written SPEF back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/stm_port_view_$view.spef
write_spef $spef
read_spef $spef

# Check that every driver with a load is annotated
# RCX writes no net for an unloaded output, so those drivers are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "stm_port views: no annotation summary in '[string trim $annotation]'"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "stm_port views: [llength $missing] drivers with loads lack parasitics, [lindex $missing 0] first"
}
puts "stm_port views: $view parasitics read from $spef, $unannotated unloaded drivers without a net"

# Drive the pins as the top does
# The model's arcs are scalar, so they hold for one slew only. These are the
# slews at the partition's pins in flat timing of runs kunzum_stm-12 and
# stm_port-12: clock pins, and the median of the AXI inputs. typical lies
# between the two corners.
set pin_slews [dict get {
  slow {clk_clus 14 clk_fab 25 data 36}
  typical {clk_clus 12 clk_fab 23 data 26}
  fast {clk_clus 10 clk_fab 20 data 17}
} $view]
set_input_transition [dict get $pin_slews clk_clus] [get_ports clk_clus]
set_input_transition [dict get $pin_slews clk_fab] [get_ports clk_fab]
set_input_transition [dict get $pin_slews data] [all_inputs -no_clocks]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set lib $views/stm_port_$view.lib
write_timing_model -library_name stm_port_$view -cell_name stm_port $lib

# Check arcs with the derates
# write_timing_model sets the SDC's derates aside, and the top derates delay
# arcs only, never checks. Each check arc is therefore taken again from the
# worst derated path of its input, late data against the early clock for
# setup and the reverse for hold, as flat timing counts them. An input whose
# worst path ends at a path delay exception keeps the model's value.
proc derated_margins {port side rf} {
  set margins {}
  foreach path [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 1 -endpoint_path_count 1] {
    if {![$path is_check] || [$path is_path_delay]} continue
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$path data_arrival_time]] - $start}]
    set clock [sta::time_sta_ui [$path target_clk_delay]]
    set check [sta::time_sta_ui [$path margin]]
    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    set name [get_name [$path target_clk]]
    if {![dict exists $margins $name] || $margin > [dict get $margins $name]} {
      dict set margins $name $margin
    }
  }
  return $margins
}

set channel [open $lib]
set text [read $channel]
close $channel
set replaced 0
set kept {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $text]
  set end [string first "\n    \}" $text $start]
  set block [string range $text $start $end]
  if {$start < 0 || [string first "timing()" $block] < 0} continue
  foreach {side type} {max setup_rising min hold_rising} {
    foreach rf {rise fall} {
      set margins [derated_margins $port $side $rf]
      set arc 0
      while {[set arc [string first "timing() \{" $block [expr {$arc + 1}]]] >= 0} {
        set close [string first "\n      \}" $block $arc]
        set timing [string range $block $arc $close]
        if {![regexp "timing_type : $type;" $timing] || ![regexp {related_pin : "(\w+)";} $timing -> clock]} continue
        if {![dict exists $margins $clock]} {
          lappend kept "$name $type $rf $clock"
          continue
        }
        set value [format %.5f [dict get $margins $clock]]
        set updated [regsub "(${rf}_constraint\\(scalar\\) .\\s*values\\(\")\[-0-9.eE\]+" $timing "\\1$value"]
        set block [string replace $block $arc $close $updated]
        incr replaced
      }
    }
  }
  set text [string replace $text $start $end $block]
}
puts "stm_port views: $view check arcs derated: $replaced replaced, [llength $kept] kept from the model"
foreach arc $kept {
  puts "stm_port views: $view kept $arc"
}

# Clock-to-output arcs of the fast view from the earliest path
# write_timing_model takes each output's arc from its latest path. The top
# times hold at the fast corner on this view, so it read a partition output
# up to 10 ps better than flat timing did (-0.6 ps flat from
# u_port0/pkt_word[103], run kunzum_stm-15). Each of the view's tables for an
# output is moved by the lead of the earliest path over the latest, both
# taken without derates as the model is, and the load dependence of the
# output's driver is kept.
proc shift_values {timing table delta} {
  set start [string first "${table}(" $timing]
  if {$start < 0} {
    error "stm_port views: no $table table in an output arc"
  }
  if {![regexp -start $start -indices {values\("([^"]*)"\)} $timing -> range]} {
    error "stm_port views: no values in the $table table of an output arc"
  }
  lassign $range first last
  set values [lmap value [split [string range $timing $first $last] ,] {
    format %.5f [expr {[string trim $value] + $delta}]
  }]
  return [string replace $timing $first $last [join $values ,]]
}

proc port_arrival {clock port side rf} {
  set path [lindex [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path data_arrival_time]]
}

set shifted 0
set leads {}
if {$view eq "fast"} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set start [string first "pin(\"$name\")" $text]
    set end [string first "\n    \}" $text $start]
    if {$start < 0} continue
    set block [string range $text $start $end]
    set arc 0
    while {[set arc [string first "timing() \{" $block [expr {$arc + 1}]]] >= 0} {
      set close [string first "\n      \}" $block $arc]
      set timing [string range $block $arc $close]
      if {![regexp {timing_type : rising_edge;} $timing] || ![regexp {related_pin : "(\w+)";} $timing -> clock]} continue
      foreach rf {rise fall} {
        set late [port_arrival $clock $port max $rf]
        set early [port_arrival $clock $port min $rf]
        if {$late eq "" || $early eq ""} {
          error "stm_port views: no $rf path from $clock to $name"
        }
        set lead [expr {$early - $late}]
        set timing [shift_values $timing cell_$rf $lead]
        lappend leads $lead
      }
      set block [string replace $block $arc $close $timing]
      incr shifted
    }
    set text [string replace $text $start $end $block]
  }
  set leads [lsort -real $leads]
  puts [format "stm_port views: fast clock-to-output arcs from the earliest path: %d arcs, moved %.1f to %.1f ps" \
    $shifted [lindex $leads 0] [lindex $leads end]]
}

set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "stm_port views: $view model written to $lib"
