// Kunzum-STM unknown-output testbench

`timescale 1ns/1fs

module kunzum_stm_xprop_tb;

  // A test case may leave some resets released from the start
`ifdef XPROP_CASE
  `include `XPROP_CASE
`else
  localparam logic [5:0] SKIP_RESET = '0;
`endif

  // Reset bits of SKIP_RESET
  localparam int FAB = 4;
  localparam int APB = 5;

  localparam real FAB_HALF = 0.46875;
  localparam real CLUS_HALF = 0.5;
  localparam real APB_HALF = 2.5;
  localparam real DRIVE = 0.1;
  localparam real CLUS_PHASE = 0.13;
  localparam real CLUS_SPREAD = 0.24;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;

  // Clocks and resets
  logic clk_fab = 1'b0;
  logic [3:0] clk_clus = '0;
  logic clk_apb = 1'b0;
  logic fab_rst_n = SKIP_RESET[FAB];
  logic [3:0] clus_rst_n = SKIP_RESET[3:0];
  logic apb_rst_n = SKIP_RESET[APB];

  // AXI, four ports packed side by side
  logic [31:0] awid = '0;
  logic [159:0] awaddr = '0;
  logic [31:0] awlen = '0;
  logic [11:0] awsize = '0;
  logic [7:0] awburst = '0;
  logic [3:0] awvalid = '0;
  wire [3:0] awready;
  logic [255:0] wdata = '0;
  logic [31:0] wstrb = '0;
  logic [3:0] wlast = '0;
  logic [3:0] wvalid = '0;
  wire [3:0] wready;
  wire [31:0] bid;
  wire [7:0] bresp;
  wire [3:0] bvalid;
  logic [3:0] bready = '1;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Timestamp, ATB, triggers and scan
  logic [39:0] ts_value = '0;
  wire atb_clk;
  wire [127:0] atb_data;
  wire [3:0] atb_bytes;
  wire [6:0] atb_id;
  wire atb_valid;
  logic atb_ready = 1'b1;
  logic atb_afvalid = 1'b0;
  wire atb_afready;
  wire [3:0] trig_out;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  kunzum_stm dut (
    .clk_fab(clk_fab), .fab_rst_n(fab_rst_n),
    .clk_clus0(clk_clus[0]), .clk_clus1(clk_clus[1]), .clk_clus2(clk_clus[2]), .clk_clus3(clk_clus[3]),
    .clus_rst_n0(clus_rst_n[0]), .clus_rst_n1(clus_rst_n[1]),
    .clus_rst_n2(clus_rst_n[2]), .clus_rst_n3(clus_rst_n[3]),
    .clk_apb(clk_apb), .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk), .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),

    .axi0_awid(awid[7:0]), .axi0_awaddr(awaddr[39:0]), .axi0_awlen(awlen[7:0]),
    .axi0_awsize(awsize[2:0]), .axi0_awburst(awburst[1:0]),
    .axi0_awvalid(awvalid[0]), .axi0_awready(awready[0]),
    .axi0_wdata(wdata[63:0]), .axi0_wstrb(wstrb[7:0]), .axi0_wlast(wlast[0]),
    .axi0_wvalid(wvalid[0]), .axi0_wready(wready[0]),
    .axi0_bid(bid[7:0]), .axi0_bresp(bresp[1:0]), .axi0_bvalid(bvalid[0]), .axi0_bready(bready[0]),

    .axi1_awid(awid[15:8]), .axi1_awaddr(awaddr[79:40]), .axi1_awlen(awlen[15:8]),
    .axi1_awsize(awsize[5:3]), .axi1_awburst(awburst[3:2]),
    .axi1_awvalid(awvalid[1]), .axi1_awready(awready[1]),
    .axi1_wdata(wdata[127:64]), .axi1_wstrb(wstrb[15:8]), .axi1_wlast(wlast[1]),
    .axi1_wvalid(wvalid[1]), .axi1_wready(wready[1]),
    .axi1_bid(bid[15:8]), .axi1_bresp(bresp[3:2]), .axi1_bvalid(bvalid[1]), .axi1_bready(bready[1]),

    .axi2_awid(awid[23:16]), .axi2_awaddr(awaddr[119:80]), .axi2_awlen(awlen[23:16]),
    .axi2_awsize(awsize[8:6]), .axi2_awburst(awburst[5:4]),
    .axi2_awvalid(awvalid[2]), .axi2_awready(awready[2]),
    .axi2_wdata(wdata[191:128]), .axi2_wstrb(wstrb[23:16]), .axi2_wlast(wlast[2]),
    .axi2_wvalid(wvalid[2]), .axi2_wready(wready[2]),
    .axi2_bid(bid[23:16]), .axi2_bresp(bresp[5:4]), .axi2_bvalid(bvalid[2]), .axi2_bready(bready[2]),

    .axi3_awid(awid[31:24]), .axi3_awaddr(awaddr[159:120]), .axi3_awlen(awlen[31:24]),
    .axi3_awsize(awsize[11:9]), .axi3_awburst(awburst[7:6]),
    .axi3_awvalid(awvalid[3]), .axi3_awready(awready[3]),
    .axi3_wdata(wdata[255:192]), .axi3_wstrb(wstrb[31:24]), .axi3_wlast(wlast[3]),
    .axi3_wvalid(wvalid[3]), .axi3_wready(wready[3]),
    .axi3_bid(bid[31:24]), .axi3_bresp(bresp[7:6]), .axi3_bvalid(bvalid[3]), .axi3_bready(bready[3]),

    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),

    .ts_value(ts_value),

    .atb_clk(atb_clk), .atb_data(atb_data), .atb_bytes(atb_bytes), .atb_id(atb_id),
    .atb_valid(atb_valid), .atb_ready(atb_ready),
    .atb_afvalid(atb_afvalid), .atb_afready(atb_afready),

    .trig_out(trig_out)
  );

  // Clocks
  initial forever #FAB_HALF clk_fab = !clk_fab;

  initial forever #APB_HALF clk_apb = !clk_apb;

  // Start each cluster clock at its own phase, so that no two are aligned
  for (genvar k = 0; k < 4; k++) begin : g_clus_clock
    initial begin
      #(CLUS_PHASE + CLUS_SPREAD * k);
      forever #CLUS_HALF clk_clus[k] = !clk_clus[k];
    end
  end

  // Hold each reset for its minimum length
  initial begin
    repeat (16) @(posedge clk_fab);
    #DRIVE fab_rst_n = 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_clus_reset
    initial begin
      fork
        repeat (4) @(posedge clk_clus[k]);
        repeat (4) @(posedge clk_fab);
      join
      #DRIVE clus_rst_n[k] = 1'b1;
    end
  end

  initial begin
    repeat (4) @(posedge clk_apb);
    #DRIVE apb_rst_n = 1'b1;
  end

  // Count the timestamp, as the system counter would
  always @(posedge clk_fab) ts_value <= #DRIVE ts_value + 40'd1;

  // Checked outputs, one row each
  localparam int OUTPUTS = 38;
  string label [OUTPUTS];
  string domain [OUTPUTS];
  int checks [OUTPUTS];
  int unknowns [OUTPUTS];
  logic checking = 1'b0;

  function automatic void observe(input int index, input logic when, input logic unknown);
    if (checking && when) begin
      checks[index]++;
      if (unknown) begin
        if (unknowns[index] == 0) $display("xprop: %s unknown at %0.3f ns", label[index], $realtime);
        unknowns[index]++;
      end
    end
  endfunction

  // Ports on their cluster clocks, rows 0 to 19
  for (genvar k = 0; k < 4; k++) begin : g_axi_check
    initial begin
      label[5 * k] = $sformatf("axi%0d_awready", k);
      label[5 * k + 1] = $sformatf("axi%0d_wready", k);
      label[5 * k + 2] = $sformatf("axi%0d_bvalid", k);
      label[5 * k + 3] = $sformatf("axi%0d_bid when bvalid", k);
      label[5 * k + 4] = $sformatf("axi%0d_bresp when bvalid", k);
      for (int row = 5 * k; row < 5 * k + 5; row++) domain[row] = $sformatf("clk_clus%0d", k);
    end

    always @(posedge clk_clus[k] or negedge clk_clus[k]) begin
      observe(5 * k, 1'b1, $isunknown(awready[k]));
      observe(5 * k + 1, 1'b1, $isunknown(wready[k]));
      observe(5 * k + 2, 1'b1, $isunknown(bvalid[k]));
      observe(5 * k + 3, bvalid[k] === 1'b1, $isunknown(bid[8 * k +: 8]));
      observe(5 * k + 4, bvalid[k] === 1'b1, $isunknown(bresp[2 * k +: 2]));
    end
  end

  // APB, rows 20 to 22
  initial begin
    label[20] = "apb_pready";
    label[21] = "apb_pslverr";
    label[22] = "apb_prdata when pready";
    for (int row = 20; row < 23; row++) domain[row] = "clk_apb";
  end

  always @(posedge clk_apb or negedge clk_apb) begin
    observe(20, 1'b1, $isunknown(apb_pready));
    observe(21, 1'b1, $isunknown(apb_pslverr));
    observe(22, apb_pready === 1'b1, $isunknown(apb_prdata));
  end

  // Fabric outputs and the partitions' own handshakes, rows 23 to 32
  initial begin
    label[23] = "atb_clk";
    label[24] = "trig_out";
    label[25] = "scan_out";
    for (int k = 0; k < 4; k++) begin
      label[26 + k] = $sformatf("u_port%0d flush_done", k);
    end
    for (int k = 0; k < 4; k++) begin
      label[30 + k] = $sformatf("u_port%0d pkt_valid", k);
    end
    for (int row = 23; row < 34; row++) domain[row] = "clk_fab";
  end

  always @(posedge clk_fab or negedge clk_fab) begin
    observe(23, 1'b1, $isunknown(atb_clk));
    observe(24, 1'b1, $isunknown(trig_out));
    observe(25, 1'b1, $isunknown(scan_out));
    for (int k = 0; k < 4; k++) begin
      observe(26 + k, 1'b1, $isunknown(dut.flush_done[k]));
      observe(30 + k, 1'b1, $isunknown(dut.pkt_valid[k]));
    end
  end

  // ATB on the forwarded clock, rows 34 to 37, with the bytes that the beat marks valid
  initial begin
    label[34] = "atb_valid";
    label[35] = "atb_afready";
    label[36] = "atb_id and atb_bytes when valid";
    label[37] = "atb_data valid bytes";
    for (int row = 34; row < 38; row++) domain[row] = "atb_clk";
  end

  always @(posedge atb_clk or negedge atb_clk) begin
    logic [127:0] mask;
    observe(34, 1'b1, $isunknown(atb_valid));
    observe(35, 1'b1, $isunknown(atb_afready));
    observe(36, atb_valid === 1'b1, $isunknown({atb_id, atb_bytes}));
    mask = '0;
    if (!$isunknown(atb_bytes)) begin
      for (int index = 0; index < 128; index++) mask[index] = index < 8 * (atb_bytes + 1);
    end
    observe(37, atb_valid === 1'b1, $isunknown(atb_bytes) || $isunknown(atb_data & mask));
  end

  // One single-beat write on each port once the idle run is over, with a time-out
  event tail_start;
  logic [3:0] written = '0;

  for (genvar k = 0; k < 4; k++) begin : g_axi_write
    initial begin
      @(tail_start);
      @(posedge clk_clus[k]);
      #DRIVE;
      awid[8 * k +: 8] = 8'(k);
      awaddr[40 * k +: 40] = 40'h0001_0100;
      awlen[8 * k +: 8] = 8'd0;
      awsize[3 * k +: 3] = 3'd3;
      awburst[2 * k +: 2] = 2'd1;
      awvalid[k] = 1'b1;
      wdata[64 * k +: 64] = 64'h0123_4567_89AB_CDEF;
      wstrb[8 * k +: 8] = 8'hFF;
      wlast[k] = 1'b1;
      wvalid[k] = 1'b1;
      for (int cycle = 0; cycle < 50 && (awvalid[k] || wvalid[k]); cycle++) begin
        @(posedge clk_clus[k]);
        if (awready[k] === 1'b1) awvalid[k] <= #DRIVE 1'b0;
        if (wready[k] === 1'b1) wvalid[k] <= #DRIVE 1'b0;
        #(2 * DRIVE);
      end
      awvalid[k] = 1'b0;
      wvalid[k] = 1'b0;
      wlast[k] = 1'b0;
      written[k] = 1'b1;
    end
  end

  // One APB read
  task automatic apb_read(input logic [11:0] address);
    @(posedge clk_apb);
    #DRIVE;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge clk_apb);
    #DRIVE;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
    end
    #DRIVE;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Release, idle, a short tail of accesses, then the report
  initial begin : main
    int failed;
    wait (fab_rst_n && apb_rst_n && &clus_rst_n);
    $display("xprop: resets released at %0.3f ns, skipped mask %b (apb, fab, clus3 to clus0)", $realtime, SKIP_RESET);
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_fab);
    $display("xprop: %0d idle clk_fab cycles done at %0.3f ns", IDLE_CYCLES, $realtime);

    -> tail_start;
    apb_read(12'h0FC);
    apb_read(12'h004);
    wait (&written);
    repeat (TAIL_CYCLES) @(posedge clk_fab);
    $display("xprop: one write on each AXI port and two APB reads done at %0.3f ns", $realtime);
    checking = 1'b0;

    failed = 0;
    for (int row = 0; row < OUTPUTS; row++) begin
      string verdict;
      verdict = "ok";
      if (checks[row] == 0) verdict = "FAIL, never checked";
      else if (unknowns[row] != 0) verdict = "FAIL";
      if (verdict != "ok") failed++;
      $display("xprop: %-34s %-10s %6d edges %6d unknown  %s", label[row], domain[row], checks[row], unknowns[row],
               verdict);
    end
    if (failed != 0) begin
      $display("xprop: FAIL, %0d of %0d outputs unknown or never checked", failed, OUTPUTS);
      $fatal(1);
    end
    $display("xprop: PASS, %0d outputs known on every edge", OUTPUTS);
    $finish;
  end

  initial begin : watchdog
    #2000;
    $display("xprop: FAIL, time-out at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule
