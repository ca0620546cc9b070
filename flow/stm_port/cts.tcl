# stm_port clock trees

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M4 and M5, where the tree routes
# The platform's default clock resistance is that of the lower layers, which
# makes the builder add buffers that the routed tree does not need.
set_wire_rc -clock -layers {M4 M5}

repair_clock_inverters

# Collect each clock's root net and every gated net behind its clock gates
set nets {}
foreach clock {clk_fab clk_clus} {
  set clock_nets [list $clock]
  set queue [list $clock]
  while {[llength $queue]} {
    set net [[ord::get_db_block] findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend clock_nets [$gated getName]
          lappend queue [$gated getName]
        }
      }
    }
  }
  puts "stm_port cts: $clock with [expr {[llength $clock_nets] - 1}] gated nets"
  lappend nets {*}$clock_nets
}

# Build both trees
# The builder balances each clock on its own, gated branches with free
# registers. Both go into one call, because a second call in one session
# stops in the builder's characterization (CTS-0065), and a build on a
# database that holds one tree already crashes. The net names go as one
# string, since the builder splits it at spaces and a Tcl list would brace
# the escaped names.
clock_tree_synthesis -clk_nets [join $nets " "] \
  -root_buf $::env(PORT_CTS_ROOT_BUF) \
  -buf_list $::env(PORT_CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(PORT_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(PORT_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_trees.odb
