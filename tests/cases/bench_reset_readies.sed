# rtl/stm_port.sv reset_readies axi_edge
# Gate the AXI readies and the write pointer with the link reset as it asserts, between clk_clus edges
s/\.link_rst_n(link_clus_n),/.link_rst_n(link_async_n),/
