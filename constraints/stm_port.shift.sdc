# stm_port scan shift constraints (ps, fF)

# Clocks
# The top's scan muxes put scan_clk on both clock pins, each with its own
# insertion, so one clock stands on both.
create_clock -name scan_clk -period 10000 [get_ports {clk_clus clk_fab}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift holds both test controls at 1.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The tester in shift
# The tester holds every reset inactive and every functional input at a
# constant while the chains shift (the implementation plan, Scan). The AXI
# pins and clus_rst_n come straight from the top's ports, so they are
# constant here. fab_rst_n and the other clk_fab inputs come from the top's
# scan flops, which move with the chains, so they stay timed.
set tester_constant [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_case_analysis 0 $tester_constant
set_case_analysis 1 [get_ports clus_rst_n]

# Ports
set data_inputs [all_inputs -no_clocks]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Tester budget on every port that moves
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Functional inputs of the scan flops
# While scan_en is 1 every scan flop takes SI, and ASAP7's SDFH keeps its D
# hold arc whatever SE is, so a path from a register to a scan flop's D pin
# is timed but never captured in shift. Its hold is left out here; the scan
# path into SI, the lockup latches and the ports keep theirs. The proof
# proof-scan-select shows on the routed netlist that every scan flop has SE
# at 1 and takes SI in this mode.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_false_path -hold -from [all_registers] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

# Reset synchronizer of the link's clk_clus side
# Its reset input takes fab_rst_n, which comes from a top scan flop that
# moves with the chains, but in scan mode the synchronizer passes its input
# straight through and its two flops, which are no scan flops, drive nothing
# else, so their state is unused in shift. Their recovery and removal are
# left out here; the proof proof-reset-bypass shows the bypass of the
# synchronizer module on the RTL, and equivalence carries it to the netlist.
set_false_path -to [get_pins {u_link_clus_sync.meta*/RESETN u_link_clus_sync.held*/RESETN}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
