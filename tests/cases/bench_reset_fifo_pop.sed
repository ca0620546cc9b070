# rtl/stm_port.sv reset_min stream
# Keep the read side of the crossing FIFO running through a cluster reset, so that it reads entries that the reset discarded
s/if (!fab_rst_q || !link_async_fab_n) begin/if (!fab_rst_q) begin/
