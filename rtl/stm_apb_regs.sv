// APB registers and configuration crossing
module stm_apb_regs
  import stm_pkg::*;
(
  input  logic                                clk_apb,
  input  logic                                apb_rst_n,
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                         apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  input  logic                                clk_fab,
  input  logic                                fab_rst_n,
  input  logic                                scan_en,
  output logic [PORTS-1:0]                    cfg_loaded,
  output logic [PORTS-1:0]                    cfg_enable,
  output logic [PORTS-1:0][MASTERS-1:0]       cfg_master_en,
  output logic [PORTS-1:0][TRIGGERS-1:0]      cfg_trig_en,
  output logic [PORTS-1:0][16*TRIGGERS-1:0]   cfg_trig_channel,
  output logic [PORTS-1:0][16*TRIGGERS-1:0]   cfg_trig_mask,
  output logic [6:0]                          trace_id,
  output logic                                trace_loaded
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_TRACEID = 10'h002;
  localparam logic [9:0] ADDR_MASTER_EN = 10'h004;
  localparam logic [9:0] ADDR_TRIG = 10'h008;
  localparam logic [9:0] ADDR_TRIG_EN = 10'h00C;
  localparam logic [9:0] ADDR_ID = 10'h03F;

  logic [9:0]                word_address;
  logic                      select_ctrl;
  logic                      select_status;
  logic                      select_traceid;
  logic [1:0]                select_master_en;
  logic [TRIGGERS-1:0]       select_trig;
  logic                      select_trig_en;
  logic                      select_id;
  logic                      config_hit;
  logic                      read_hit;
  logic [31:0]               read_value;

  logic                      ctrl_enable;
  logic [6:0]                traceid;
  logic [2*32-1:0]           master_enable;
  logic [TRIGGERS-1:0][31:0] trig;
  logic [TRIGGERS-1:0]       trig_enable;
  logic [31:0]               trig_word;
  logic [16*TRIGGERS-1:0]    trig_channel;
  logic [16*TRIGGERS-1:0]    trig_mask;

  logic                      pready_q;
  logic                      evaluate;
  logic                      grant_write;
  logic                      completing;
  logic                      request_toggle;
  logic                      pending;
  logic                      inflight;
  logic                      start;
  logic                      ack_apb;
  logic                      loaded_apb;
  logic                      fab_running_apb;
  logic                      fab_in_reset;
  logic                      synced;

  logic                      apb_late_n;
  logic                      apb_running_fab;
  logic                      request_fab;
  logic                      ack_toggle;
  logic                      fab_loaded;
  logic                      load;
  logic                      trace_clk;

  // Decode the word address
  always_comb begin
    word_address = apb_paddr[11:2];
    select_ctrl = word_address == ADDR_CTRL;
    select_status = word_address == ADDR_STATUS;
    select_traceid = word_address == ADDR_TRACEID;
    for (int i = 0; i < 2; i++) begin
      select_master_en[i] = word_address == ADDR_MASTER_EN + 10'(i);
    end
    for (int t = 0; t < TRIGGERS; t++) begin
      select_trig[t] = word_address == ADDR_TRIG + 10'(t);
    end
    select_trig_en = word_address == ADDR_TRIG_EN;
    select_id = word_address == ADDR_ID;
    config_hit = select_ctrl || select_traceid || |select_master_en || |select_trig || select_trig_en;
    read_hit = config_hit || select_status || select_id;
  end

  // Read the selected register
  always_comb begin
    read_value = {31'b0, ctrl_enable} & {32{select_ctrl}};
    read_value = read_value | ({30'b0, fab_in_reset, synced} & {32{select_status}});
    read_value = read_value | ({25'b0, traceid} & {32{select_traceid}});
    for (int i = 0; i < 2; i++) begin
      read_value = read_value | (master_enable[32*i +: 32] & {32{select_master_en[i]}});
    end
    for (int t = 0; t < TRIGGERS; t++) begin
      read_value = read_value | (trig[t] & {32{select_trig[t]}});
    end
    read_value = read_value | ({28'b0, trig_enable} & {32{select_trig_en}});
    read_value = read_value | (BLOCK_ID & {32{select_id}});
  end

  // Split the trigger registers into the partitions' channel and mask buses
  always_comb begin
    for (int t = 0; t < TRIGGERS; t++) begin
      trig_word = trig[t];
      trig_channel[16*t +: 16] = trig_word[15:0];
      trig_mask[16*t +: 16] = trig_word[31:16];
    end
  end

  // A configuration write waits while an image is on its way, and never overlaps a start
  always_comb begin
    evaluate = apb_psel && (!apb_penable || !pready_q);
    inflight = request_toggle != ack_apb;
    grant_write = evaluate && apb_pwrite && config_hit && !fab_in_reset && !inflight && !pending;
    completing = apb_psel && apb_penable && pready_q && apb_pwrite && !apb_pslverr;
    start = (pending || !loaded_apb) && !inflight && !fab_in_reset && !grant_write && !completing;
    synced = !inflight && !pending && loaded_apb && !fab_in_reset;
  end

  // Answer the access from flops
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (evaluate) begin
      if (!apb_pwrite) begin
        pready_q <= 1'b1;
        apb_pslverr <= !read_hit;
        apb_prdata <= read_value;
      end else if (!config_hit || fab_in_reset) begin
        pready_q <= 1'b1;
        apb_pslverr <= 1'b1;
      end else begin
        pready_q <= grant_write;
        apb_pslverr <= 1'b0;
      end
    end else begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Hold ready low from the first moment of an APB reset
  assign apb_pready = pready_q && apb_rst_n;

  // Reset the image and the request a clk_apb cycle late, so that the clk_fab side has seen the
  // APB reset, and stopped taking images, before either of them changes
  always_ff @(posedge clk_apb) begin
    apb_late_n <= apb_rst_n;
  end

  // Update the registers at the end of the write
  always_ff @(posedge clk_apb) begin
    if (!apb_late_n) begin
      ctrl_enable <= 1'b0;
      traceid <= TRACEID_RESET;
      master_enable <= '0;
      trig <= '0;
      trig_enable <= '0;
    end else begin
      if (completing && select_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (completing && select_traceid) begin
        traceid <= apb_pwdata[6:0];
      end
      for (int i = 0; i < 2; i++) begin
        if (completing && select_master_en[i]) begin
          master_enable[32*i +: 32] <= apb_pwdata;
        end
      end
      for (int t = 0; t < TRIGGERS; t++) begin
        if (completing && select_trig[t]) begin
          trig[t] <= apb_pwdata;
        end
      end
      if (completing && select_trig_en) begin
        trig_enable <= apb_pwdata[3:0];
      end
    end
  end

  // Send the image a cycle after the write, so it is stable before the request toggles
  always_ff @(posedge clk_apb) begin
    if (!apb_late_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b1;
    end else if (start) begin
      request_toggle <= !request_toggle;
      pending <= 1'b0;
    end else if (completing) begin
      pending <= 1'b1;
    end
  end

  stm_sync #(.WIDTH(3)) u_status_sync (
    .clk(clk_apb),
    .d({ack_toggle, fab_loaded, fab_rst_n}),
    .q({ack_apb, loaded_apb, fab_running_apb})
  );

  assign fab_in_reset = !fab_running_apb;

  // Take the image on clk_fab, never while the APB side is in reset
  stm_sync #(.WIDTH(2)) u_request_sync (
    .clk(clk_fab),
    .d({request_toggle, apb_rst_n}),
    .q({request_fab, apb_running_fab})
  );

  assign load = request_fab != ack_toggle && apb_running_fab;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      ack_toggle <= 1'b0;
      fab_loaded <= 1'b0;
    end else if (load) begin
      ack_toggle <= request_fab;
      fab_loaded <= 1'b1;
    end
  end

  // Keep a gated copy for each partition, whose flops drive its pins
  for (genvar k = 0; k < PORTS; k++) begin : g_copy
    logic                    copy_clk;
    logic                    loaded;
    logic                    enable;
    logic [MASTERS-1:0]      master_en;
    logic [TRIGGERS-1:0]     trig_en;
    logic [16*TRIGGERS-1:0]  channel;
    logic [16*TRIGGERS-1:0]  mask;

    stm_clock_gate u_gate (
      .clk(clk_fab),
      .enable(load || !fab_rst_n),
      .test_en(scan_en),
      .gclk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (!fab_rst_n) begin
        loaded <= 1'b0;
        enable <= 1'b0;
        master_en <= '0;
        trig_en <= '0;
        channel <= '0;
        mask <= '0;
      end else begin
        loaded <= 1'b1;
        enable <= ctrl_enable;
        master_en <= master_enable[MASTERS*k +: MASTERS];
        trig_en <= trig_enable;
        channel <= trig_channel;
        mask <= trig_mask;
      end
    end

    assign cfg_loaded[k] = loaded;
    assign cfg_enable[k] = enable;
    assign cfg_master_en[k] = master_en;
    assign cfg_trig_en[k] = trig_en;
    assign cfg_trig_channel[k] = channel;
    assign cfg_trig_mask[k] = mask;
  end

  // Copy the trace ID for the ATB master
  stm_clock_gate u_trace_gate (
    .clk(clk_fab),
    .enable(load || !fab_rst_n),
    .test_en(scan_en),
    .gclk(trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (!fab_rst_n) begin
      trace_id <= TRACEID_RESET;
    end else begin
      trace_id <= traceid;
    end
  end

  assign trace_loaded = fab_loaded;

endmodule
