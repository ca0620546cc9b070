include = "signoff/kunzum_stm.limits.toml"
design = "design.json"
patience = 4

# Database stage, for checks on an earlier stage (-D results=... -D stage=3_place)
[vars]
results = "build/kunzum_stm/results/asap7/kunzum_stm/base"
stage = "6_final"

[files]
synth = "build/kunzum_stm/results/asap7/kunzum_stm/base/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "build/kunzum_stm/results/asap7/kunzum_stm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kunzum_stm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kunzum_stm.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "stm_port"
lef = "views/stm_port/stm_port.lef"
gds = "build/stm_port/results/asap7/stm_port/base/6_final.gds"
lib = { slow = "views/stm_port/stm_port_slow.lib", typical = "views/stm_port/stm_port_typical.lib", fast = "views/stm_port/stm_port_fast.lib" }

# Configuration image handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle"]
to = ["u_apb_regs.u_request_sync.meta"]
stages = 2
modes = ["func"]
reason = "The request toggles once for each image and stays put until the acknowledge returns."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.held"]
to = ["u_apb_regs.u_request_sync.meta"]
stages = 2
modes = ["func"]
reason = "The clk_fab side stops taking images while the APB side is in reset. The level is sampled by a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_toggle", "u_apb_regs.trace_loaded"]
to = ["u_apb_regs.u_status_sync.meta"]
stages = 2
modes = ["func"]
reason = "The acknowledge toggles once for each image taken, and the loaded flag rises once after a fabric reset."

[[crossing]]
scheme = "synchroniser"
from = ["north_reset_n"]
to = ["u_apb_regs.u_status_sync.meta"]
stages = 2
modes = ["func"]
reason = "The fabric reset state is a level for STATUS.FABRST and for refusing configuration writes."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_enable", "u_apb_regs.traceid", "u_apb_regs.master_enable", "u_apb_regs.trig", "u_apb_regs.trig_word", "u_apb_regs.trig_enable"]
to = ["u_apb_regs.g_copy[*].enable", "u_apb_regs.g_copy[*].master_en", "u_apb_regs.g_copy[*].trig_en", "u_apb_regs.g_copy[*].channel", "u_apb_regs.g_copy[*].mask", "u_apb_regs.trace_id"]
modes = ["func"]
reason = "The image is held stable from the request toggle until the acknowledge returns, and the clk_fab copy is clocked only when the synchronized request differs from the acknowledge."

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.meta", "u_fab_reset_sync.held"]
stages = 2
modes = ["func"]
reason = "The fabric reset asserts asynchronously and is released through a two-flop reset synchronizer on clk_fab."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.meta", "u_apb_reset_sync.held"]
stages = 2
modes = ["func"]
reason = "The APB reset asserts asynchronously and is released through a two-flop reset synchronizer on clk_apb."

# Partition pins
# The top sees the partition by its Liberty view only, so these rest on the partition's own crossing
# check, which verifies its reset synchronizers.
[[crossing]]
scheme = "other"
from = ["clus_rst_n0", "clus_rst_n1", "clus_rst_n2", "clus_rst_n3"]
to = ["u_port*.clus_rst_n"]
modes = ["func"]
reason = "Each cluster reset reaches only its partition's reset synchronizers u_link_clus_sync and u_axi_sync (clk_clus)."

[[crossing]]
scheme = "other"
from = ["port_reset_n"]
to = ["u_port*.fab_rst_n"]
modes = ["func"]
reason = "The registered fabric reset is synchronous to clk_fab, and reaches clk_clus only at the asynchronous clear of the partition's reset synchronizer u_link_clus_sync."

[[crossing]]
scheme = "other"
from = ["scan_lockup*"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "A top chain ends in a lockup latch on clk_fab that drives the partition's scan_in pin. The partition's scan flops take it only while scan_en is 1, and scan_en is 0 in this mode."

# Scan capture
[[extra_bench]]
top = "kunzum_stm_tb"
files = ["tb/stm_ref_pkg.sv", "tb/kunzum_stm_tb.sv"]
plusargs = ["+test=scan_capture"]

# Scan, added by the flow
[[inserted]]
hold = { scan_en = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the top's flops for scan flops after the floorplan, and after global placement stitches each scan_in port through them into a partition's scan_in pin, which the RTL ties low. With scan_en at 0 the partition's flops take no scan input, so that pin is compared at the RTL's 0."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "A DLLx1 lockup latch hands a scan chain from one clock tree to another, and from the top's flops into a partition."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Registers are word aligned, so bits 1:0 of the APB address are ignored."
