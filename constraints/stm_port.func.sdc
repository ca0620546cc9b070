# stm_port functional constraints (ps, fF)

# Clocks
create_clock -name clk_fab -period 937.5 [get_ports clk_fab]
create_clock -name clk_clus -period 1000 [get_ports clk_clus]

set_clock_uncertainty -setup 28.125 [get_clocks clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_clus]
set_clock_uncertainty -hold 8 [get_clocks {clk_fab clk_clus}]

# Test controls
# scan_mode is 0 in functional operation. Held free, it would time the raw
# resets through the synchronizers' bypass as functional paths.
set_case_analysis 0 [get_ports scan_mode]

if {![info exists ::env(PORT_FLOW)] && ![info exists ::env(PORT_VIEW)]} {
  # scan_en is 0 in functional operation. The flow and the timing views
  # leave it free, so that shift paths get hold repair and timing arcs.
  set_case_analysis 0 [get_ports scan_en]
}

# Ports
set clus_inputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set clus_outputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid}]
set fab_inputs [get_ports {fab_rst_n drop_valid drop_master* fifo_busy* ts_value* cfg_* flush_req scan_in*}]
set fab_outputs [get_ports {pkt_valid pkt_master* pkt_word* trig_match* flush_done scan_out*}]

# Drive every input, clocks too, except in the timing views, where
# write_timing_model would count the driver into every arc
set_load 5 [all_outputs]
if {![info exists ::env(PORT_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Fan-out in the flow
# The packer's select nets carry over 100 loads, and behind one buffer their
# far pins were 0.25 ns late after extraction (run stm_port-12). In the flow
# alone a limit of 32 loads makes repair_design split such nets into trees
# placed by their loads. Sign-off holds the Liberty's own limits.
if {[info exists ::env(PORT_FLOW)]} {
  set_max_fanout 32 [current_design]
}

source /opt/signoff/sdc.tcl

# West AXI ports: the top's 450 ps at its own ports, plus the west strip's
# buffer and a short wire (70 ps)
set clus_outside [at_mean_arrival clk_clus]
set_input_delay {*}$clus_outside -max 520 $clus_inputs
set_input_delay {*}$clus_outside -min 0 $clus_inputs
set_output_delay {*}$clus_outside -max 520 $clus_outputs
set_output_delay {*}$clus_outside -min 0 $clus_outputs

# East clk_fab ports: a flop at both levels, each with half of the period
# less the wire between them (437 ps), and the wire counted outside (63 ps)
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 500 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 500 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Crossings from clk_clus to clk_fab
# Bound the write pointer's Gray bits to one clk_fab period, so that the
# synchronizer never sees two of them change in one sample. Hold is the
# synchronizer's own concern.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_clus] -to [get_pins {u_fifo.u_wr_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk_clus] -to [get_pins {u_fifo.u_wr_sync.meta*/D}]

# An entry is read only once the synchronized write pointer shows it, two
# clk_fab edges after its write, so one clk_fab period bounds its wires.
set_max_delay 937.5 -ignore_clock_latency -from [get_cells {u_fifo.g_entry*}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells {u_fifo.g_entry*}] -to [get_clocks clk_fab]

# The read side waits for link_clus_n to rise after link_async_n, and the
# two change at least one clk_clus period apart. Half a clk_fab period on
# each keeps them in that order across the synchronizers.
set link_fab_entry [get_pins {u_link_async_fab_sync.meta*/D u_link_clus_fab_sync.meta*/D}]
set_max_delay 468.75 -ignore_clock_latency -from [get_clocks clk_clus] -to $link_fab_entry
set_false_path -hold -from [get_clocks clk_clus] -to $link_fab_entry

# Crossings from clk_fab to clk_clus
# Bound the read pointer's Gray bits as the write pointer's.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_pins {u_fifo.u_rd_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_pins {u_fifo.u_rd_sync.meta*/D}]

# The fabric reset enters clk_clus only at the asynchronous clear of
# u_link_clus_sync, whose output the first stage of u_link_clus_retime
# samples. Bound those wires to one clk_fab period and leave removal and
# hold to the two synchronizers.
set link_clus_entry [get_pins {u_link_clus_sync.meta*/RESETN u_link_clus_sync.held*/RESETN u_link_clus_retime.meta*/D}]
set_max_delay 937.5 -ignore_clock_latency -from [get_ports fab_rst_n] -to $link_clus_entry
set_false_path -hold -from [get_ports fab_rst_n] -to $link_clus_entry

# Scan chains
# A chain enters from scan_in on whichever clock tree its first flop is on.
# That step carries shift data only, so bound its wire and leave hold to the
# shift constraints.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# A lockup latch hands a chain from the clk_clus tree to the clk_fab tree and
# holds the data for half a period, so only its setup is bounded here.
set lockups [get_cells -quiet scan_lockup*]
if {[llength $lockups]} {
  set_max_delay 937.5 -ignore_clock_latency -through [get_pins -of_objects $lockups -filter "direction == output"]
  set_false_path -hold -through [get_pins -of_objects $lockups -filter "direction == output"]
}

# Asynchronous cluster reset
# clus_rst_n reaches only the two reset synchronizers on clk_clus. Bound its
# wire to one clk_fab period and leave removal to the synchronizers.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports clus_rst_n]
set_false_path -hold -from [get_ports clus_rst_n]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
