# Kunzum-STM top, functional mode with clk_fab too fast
source constraints/kunzum_stm.func.sdc

# Take 500 ps off every clk_fab setup check, as a period of 437.5 ps would
set_clock_uncertainty -setup 500 [get_clocks clk_fab]
