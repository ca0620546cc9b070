# ATB handshake enable multicycle path

[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 80
multiclock on

[engines]
smtbmc z3

[script]
read_liberty -lib seq.lib
read_liberty -ignore_miss_func invbuf.lib ao.lib
read_verilog -lib fakeregfile_128x64.v
read_verilog -formal formal_sources.v
# Take every unit that the enable and the gated flops do not need as a black box with free outputs
read_slang stm_pkg.sv stm_sync.sv stm_reset_sync.sv stm_clock_gate.sv stm_axi_slave.sv stm_cdc_fifo.sv stm_decoder.sv stm_tagger.sv stm_packer_encoder.sv stm_packer_words.sv stm_packer.sv stm_port.sv stm_clock_mux.sv stm_clock_div2.sv stm_sram_128x64.sv stm_sram_bank.sv stm_fifo_ctrl.sv stm_arbiter.sv stm_header.sv stm_stream_packer.sv stm_atb_master.sv stm_trigger.sv stm_apb_regs.sv kunzum_stm.sv atb_enable.sv --top atb_enable_proof --blackboxed-module stm_port --blackboxed-module stm_fifo_ctrl --blackboxed-module stm_sram_bank --blackboxed-module stm_arbiter --blackboxed-module stm_header --blackboxed-module stm_stream_packer --blackboxed-module stm_trigger --blackboxed-module stm_apb_regs
hierarchy -top atb_enable_proof
cutpoint -blackbox

# Check the ATB master's own assertions once the registers have left their power-up state
chformal -assert -skip 4 a:src=stm_atb_master.sv*
prep -top atb_enable_proof

[files]
seq.lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
invbuf.lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
ao.lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
models/fakeregfile_128x64.v
rtl/stm_pkg.sv
rtl/stm_sync.sv
rtl/stm_reset_sync.sv
rtl/stm_clock_gate.sv
rtl/stm_axi_slave.sv
rtl/stm_cdc_fifo.sv
rtl/stm_decoder.sv
rtl/stm_tagger.sv
rtl/stm_packer_encoder.sv
rtl/stm_packer_words.sv
rtl/stm_packer.sv
rtl/stm_port.sv
rtl/stm_clock_mux.sv
rtl/stm_clock_div2.sv
rtl/stm_sram_128x64.sv
rtl/stm_sram_bank.sv
rtl/stm_fifo_ctrl.sv
rtl/stm_arbiter.sv
rtl/stm_header.sv
rtl/stm_stream_packer.sv
rtl/stm_atb_master.sv
rtl/stm_trigger.sv
rtl/stm_apb_regs.sv
rtl/kunzum_stm.sv
proofs/formal_sources.v
proofs/atb_enable.sv
