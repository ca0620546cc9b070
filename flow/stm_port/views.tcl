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
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name stm_port_$view -cell_name stm_port $views/stm_port_$view.lib
puts "stm_port views: $view model written to $views/stm_port_$view.lib"
