# Kunzum-STM top, functional mode
source /opt/signoff/sdc.tcl

# Fabric clock
create_clock -name clk_fab -period 937.5 [get_ports clk_fab]
set_clock_uncertainty -setup 28.125 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# ATB clock, divided from clk_fab and forwarded on atb_clk
# The divided clock is defined on the buffer after the divider register, because the tree builder
# stops on a generated clock at a register output.
create_generated_clock -name clk_atb -source [get_pins u_fab_mux/u_cell/Y] -master_clock clk_fab \
  -divide_by 2 [get_pins u_atb_div/u_out/Y]
create_generated_clock -name atb_clk -source [get_pins u_atb_mux/u_cell/Y] -master_clock clk_atb \
  -divide_by 1 [get_ports atb_clk]
set_clock_uncertainty -setup 56.25 [get_clocks {clk_atb atb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_atb atb_clk}]

# Cluster clocks
foreach port {0 1 2 3} {
  create_clock -name clk_clus$port -period 1000 [get_ports clk_clus$port]
}
set_clock_uncertainty -setup 30 [get_clocks clk_clus*]
set_clock_uncertainty -hold 8 [get_clocks clk_clus*]

# APB clock
create_clock -name clk_apb -period 5000 [get_ports clk_apb]
set_clock_uncertainty -setup 150 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

# Functional mode
# Scan is off in this mode, so the clock muxes pass the functional clocks. The flow, which sets
# TOP_FLOW, leaves both controls free: neither buffer_ports nor repair_design buffers a constant net,
# and scan_en alone reaches every scan flop. Shift paths then get hold repair there as well.
if {![info exists ::env(TOP_FLOW)]} {
  # The clock muxes select the functional clocks
  set_case_analysis 0 [get_ports scan_mode]
  # Every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# Partition outputs tied low
# The partition answers OKAY or SLVERR only and numbers 16 masters, so axi_bresp[0] and
# pkt_master[4] are constant 0 in its RTL, and its views carry no arc for them.
set_case_analysis 0 [get_pins {u_port*/axi_bresp[0] u_port*/pkt_master[4]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macro has a typical view only, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# The timing views leave the inputs undriven, because write_timing_model would count the driver
# into every arc.
if {![info exists ::env(TOP_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# AXI write slaves
# The budgets count from the mean clk_clus arrival at the registers, and every clk_clus register
# sits inside a partition. Flat timing finds them. The top alone reads the partition by its view,
# whose arcs count from the partition's clk_clus pin and carry the partition's own insertion, so
# the reference there is that pin's arrival plus the insertion from the view, at each corner whose
# view is loaded: inputs start later by it and outputs are due earlier by it. A session with the
# slow and the fast view loaded takes the slow insertion for the late delays and the fast one for
# the early delays, which is exact for setup at the slow corner and for hold at the fast one.
# The flow reads a copy of this file from its results, so it finds the helper through TOP_FLOW.
set insertion_script [file join [file dirname [file normalize [info script]]] stm_port_insertion.tcl]
if {![file exists $insertion_script] && [info exists ::env(TOP_FLOW)]} {
  set insertion_script [file normalize $::env(TOP_FLOW)/../../constraints/stm_port_insertion.tcl]
}
source $insertion_script
# The view's insertion is nominal, so the late delays take it with the late derate and the early ones
# with the early derate, as a register's clock path inside the partition is timed flat. In a session
# without a database the constraints helper can't tell the partition from a register and returns its
# clk_clus pin as the reference, which takes the same insertion.
foreach port {0 1 2 3} {
  set outside [at_mean_arrival clk_clus$port]
  set inside {max 0.0 min 0.0}
  set reference [lsearch -exact $outside -reference_pin]
  if {$reference < 0 || [get_full_name [lindex $outside $reference+1]] eq "u_port$port/clk_clus"} {
    set views [stm_port_views]
    set corners [stm_port_view_corners]
    set inside [list max [expr {1.05 * [stm_port_insertion $views [lindex $corners 0] clk_clus]}] \
      min [expr {0.95 * [stm_port_insertion $views [lindex $corners end] clk_clus]}]]
    set outside [list -clock clk_clus$port]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      lappend outside -reference_pin [get_pins u_port$port/clk_clus]
    }
  }
  set inputs [get_ports -filter "direction == input" axi${port}_*]
  set outputs [get_ports -filter "direction == output" axi${port}_*]
  set_input_delay {*}$outside -max [expr {450 + [dict get $inside max]}] $inputs
  set_input_delay {*}$outside -min [expr {0 + [dict get $inside min]}] $inputs
  set_output_delay {*}$outside -max [expr {450 - [dict get $inside max]}] $outputs
  set_output_delay {*}$outside -min [expr {0 - [dict get $inside min]}] $outputs
}

# ATB master, timed against the forwarded clock
set outside [at_mean_arrival atb_clk]
set atb_inputs [get_ports {atb_ready atb_afvalid}]
set atb_outputs [get_ports {atb_data[*] atb_bytes[*] atb_id[*] atb_valid atb_afready}]
set_input_delay {*}$outside -max 900 $atb_inputs
set_input_delay {*}$outside -min 0 $atb_inputs
set_output_delay {*}$outside -max 750 $atb_outputs
set_output_delay {*}$outside -min 0 $atb_outputs

# Triggers and timestamp
set outside [at_mean_arrival clk_fab]
set_output_delay {*}$outside -max 470 [get_ports trig_out[*]]
set_output_delay {*}$outside -min 0 [get_ports trig_out[*]]
set_input_delay {*}$outside -max 375 [get_ports ts_value[*]]
set_input_delay {*}$outside -min 0 [get_ports ts_value[*]]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 300 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# Scan chain hops through the lockup latches
# A lockup latch drives only the SI pin of the next scan flop or a partition's scan_in, and every
# scan flop takes D in this mode (the functional task of proof-scan-select), so the hop carries
# shift data only. Its wire is bounded and its hold is left to the shift constraints. The latch
# ahead of the clock divider's register is launched by a late leaf and captured half a period later
# by the early tap, which missed setup by 4 ps (run kunzum_stm-14).
set lockups [get_cells -quiet scan_lockup*]
if {[llength $lockups]} {
  set_max_delay 937.5 -ignore_clock_latency -through [get_pins -of_objects $lockups -filter "direction == output"]
  set_false_path -hold -through [get_pins -of_objects $lockups -filter "direction == output"]
}

# APB slave
set outside [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 2500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2200 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Resets
# Every reset input is asynchronous and enters a reset synchronizer (the cluster resets the one in
# their partition), so each gets a bound of one period of its domain and no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
foreach port {0 1 2 3} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports clus_rst_n$port]
  set_false_path -hold -from [get_ports clus_rst_n$port]
}

# Fabric reset into the partitions' clk_clus side
# Each partition's reset register drives its fab_rst_n pin alone, and the partition takes that pin
# into clk_clus through its reset synchronizer. At the top the path ends on the pin's clk_clus arc,
# so it gets the one-period bound of an asynchronous crossing. Scan hops into the partitions'
# clk_clus chains pass the lockup latches above, and any other path from clk_fab to clk_clus
# stays timed as it is.
foreach port {0 1 2 3} {
  set reset_register [lmap cell [get_cells port_reset_n*] {
    if {![string match "port_reset_n?$port?*" [get_full_name $cell]]} continue
    set cell
  }]
  set_max_delay 937.5 -ignore_clock_latency -from $reset_register -to [get_clocks clk_clus$port]
  set_false_path -hold -from $reset_register -to [get_clocks clk_clus$port]

  # Until the chains are stitched, the partition's scan_in pins hang on the top's scan_in ports
  if {![llength $lockups]} {
    set_max_delay 937.5 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk_clus$port]
    set_false_path -hold -from [get_ports scan_in*] -to [get_clocks clk_clus$port]
  }
}

# Configuration image crossing
# The request and acknowledge toggles pass two-flop synchronizers, and the image is captured
# only after the request has been seen on the clk_fab side. One clk_fab period bounds every path
# in both directions, below the two synchronizer cycles of the handshake. clk_atb, divided from
# clk_fab, gets the same bound, because a scan chain may pass from its registers to the APB
# registers through a lockup latch, and that hop is no functional path.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks {clk_fab clk_atb}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_fab clk_atb}]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks {clk_fab clk_atb}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks {clk_fab clk_atb}] -to [get_clocks clk_apb]

# ATB handshake enable
# The clk_fab flop that gates atb_valid and atb_afready at the port falls only while atb_clk is
# stopped and rises only while both gated flops are low (asserted in stm_atb_master), so its
# changes never reach the sink within one atb_clk cycle. It is the only clk_fab startpoint of
# these two ports.
set_multicycle_path 2 -setup -from [get_clocks clk_fab] -to [get_ports {atb_valid atb_afready}]
set_multicycle_path 1 -hold -end -from [get_clocks clk_fab] -to [get_ports {atb_valid atb_afready}]
