include = "signoff/stm_port.limits.toml"
design = "designs/stm_port.json"

# Database stage, for checks on an earlier stage (-D results=... -D stage=3_place)
[vars]
results = "build/stm_port/results/asap7/stm_port/base"
stage = "6_final"

[files]
synth = "build/stm_port/results/asap7/stm_port/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "build/stm_port/results/asap7/stm_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stm_port.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Partition port budgets, derived in the implementation plan (Port budgets)
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# Crossing FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray"]
to = ["u_fifo.u_wr_sync.meta"]
stages = 2
modes = ["func"]
reason = "The write pointer crosses to clk_fab in Gray code, so at most one bit changes on each push."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray"]
to = ["u_fifo.u_rd_sync.meta"]
stages = 2
modes = ["func"]
reason = "The read pointer crosses to clk_clus in Gray code, so at most one bit changes on each pop."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].entry_q"]
to = ["u_fifo.rd_data", "u_packer.u_encoder.pop_onehot"]
modes = ["func"]
reason = "An entry is loaded on clk_fab only when the synchronized write pointer shows it, two clk_fab edges after its write, and it stays unchanged until the read pointer has passed it."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["clus_rst_n"]
to = ["u_link_clus_sync.meta", "u_link_clus_sync.held", "u_axi_sync.meta", "u_axi_sync.held"]
stages = 2
modes = ["func"]
reason = "The cluster reset asserts asynchronously and is released through the two-flop reset synchronizers of clk_clus. The clk_fab side of the crossing FIFO sees it only through u_link_async_fab_sync."

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_link_clus_sync.meta", "u_link_clus_sync.held"]
stages = 2
modes = ["func"]
reason = "The fabric reset is synchronous to clk_fab and enters clk_clus only at the asynchronous clear of u_link_clus_sync, whose output u_link_clus_retime brings to clk_clus edges before it reaches the write pointer, the burst state or the AXI readies."

# Link resets back to clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_link_clus_sync.held"]
to = ["u_link_async_fab_sync.meta"]
stages = 2
modes = ["func"]
reason = "The link reset as taken on clk_clus. The read side of the crossing FIFO leaves its reset only after seeing it high, then the retimed link reset low and high."

[[crossing]]
scheme = "synchroniser"
from = ["u_link_clus_retime.q"]
to = ["u_link_clus_fab_sync.meta"]
stages = 2
modes = ["func"]
reason = "The retimed link reset, which rises on the clk_clus edge after the write pointer has been cleared."

# Scan capture
[[extra_bench]]
top = "kunzum_stm_tb"
files = ["rtl/stm_clock_mux.sv", "rtl/stm_clock_div2.sv", "rtl/stm_sram_128x64.sv", "rtl/stm_sram_bank.sv", "rtl/stm_fifo_ctrl.sv", "rtl/stm_arbiter.sv", "rtl/stm_header.sv", "rtl/stm_stream_packer.sv", "rtl/stm_atb_master.sv", "rtl/stm_trigger.sv", "rtl/stm_apb_regs.sv", "rtl/kunzum_stm.sv", "tb/stm_ref_pkg.sv", "tb/kunzum_stm_tb.sv"]
plusargs = ["+test=scan_capture"]

# Scan, stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement. The RTL ties scan_out low."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "A DLLx1 lockup latch hands a scan chain from the clk_clus tree to the clk_fab tree."

[[allow]]
what = "unread_input"
names = ["axi_awaddr[24]", "axi_awaddr[25]", "axi_awaddr[26]", "axi_awaddr[27]", "axi_awaddr[28]", "axi_awaddr[29]", "axi_awaddr[30]", "axi_awaddr[31]", "axi_awaddr[32]", "axi_awaddr[33]", "axi_awaddr[34]", "axi_awaddr[35]", "axi_awaddr[36]", "axi_awaddr[37]", "axi_awaddr[38]", "axi_awaddr[39]"]
reason = "Address bits 39:24 are not decoded, because the interconnect selects the block."

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]"]
reason = "The slave answers OKAY or SLVERR only, so the low response bit is always 0."

[[allow]]
what = "constant_output"
names = ["pkt_master[4]"]
reason = "The partition numbers 16 masters, so the top bit of the master number is always 0."

[[allow]]
what = "constant_output"
names = ["pkt_word[126]", "pkt_word[127]"]
reason = "Bits 127:126 of a word are zero by the word format."

# Views of the partition, committed for the top's CI synthesis
[[rebuilt]]
committed = "views/stm_port/*"
built = "build/stm_port/views/*"
