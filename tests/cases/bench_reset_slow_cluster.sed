# rtl/stm_port.sv reset_slow_cluster reset
# Release the read side of the crossing FIFO as soon as the link reset ends on clk_clus, before the write pointer has been cleared
s/assign link_fab_n = fab_rst_q \&\& link_done;/assign link_fab_n = fab_rst_q \&\& link_async_fab_n;/
