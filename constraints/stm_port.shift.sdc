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

# Ports
set data_inputs [all_inputs -no_clocks]

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Tester budget on every port
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Crossing FIFO
# While scan_en is 1 every scan flop takes SI, so the synchronizers' first
# stages capture nothing on D. Their D paths run from one clock tree to the
# other, whose insertion differs, so leave their hold unchecked here.
set_false_path -hold -to [get_pins {u_fifo.u_wr_sync.meta*/D u_fifo.u_rd_sync.meta*/D}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
