# Netlist of a placed or routed database for simulation

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*.lef]] {
  read_lef $lef
}
read_db $::env(SIM_ODB)

# Leave out taps, fillers and decaps, which have no signal pins and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "scan_sim_netlist: [[ord::get_db_block] getName] from $::env(SIM_ODB), [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out"
