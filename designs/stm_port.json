{
  "top": "stm_port",
  "files": [
    "rtl/stm_pkg.sv",
    "rtl/stm_sync.sv",
    "rtl/stm_reset_sync.sv",
    "rtl/stm_clock_gate.sv",
    "rtl/stm_axi_slave.sv",
    "rtl/stm_cdc_fifo.sv",
    "rtl/stm_decoder.sv",
    "rtl/stm_tagger.sv",
    "rtl/stm_packer_encoder.sv",
    "rtl/stm_packer_words.sv",
    "rtl/stm_packer.sv",
    "rtl/stm_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_clus",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "clus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kunzum_stm_tb",
    "files": [
      "rtl/stm_clock_mux.sv",
      "rtl/stm_clock_div2.sv",
      "rtl/stm_sram_128x64.sv",
      "rtl/stm_sram_bank.sv",
      "rtl/stm_fifo_ctrl.sv",
      "rtl/stm_arbiter.sv",
      "rtl/stm_header.sv",
      "rtl/stm_stream_packer.sv",
      "rtl/stm_atb_master.sv",
      "rtl/stm_trigger.sv",
      "rtl/stm_apb_regs.sv",
      "rtl/kunzum_stm.sv",
      "tb/stm_ref_pkg.sv",
      "tb/kunzum_stm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=directed",
      "+test=latency",
      "+test=workload",
      "+test=overflow",
      "+test=flush",
      "+test=trigger",
      "+test=apb",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_align",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/stm_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stm_port/config.mk",
    "sdc": [
      "constraints/stm_port.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
