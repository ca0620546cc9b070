// ATB handshake enable proof

module atb_enable_proof (
  input logic       reset_request,
  input logic       clk_apb,
  input logic       apb_rst_n,
  input logic [3:0] clk_clus,
  input logic [3:0] clus_rst_n,
  input logic       scan_clk,
  input logic       atb_ready,
  input logic       atb_afvalid
);

  logic clk_fab;
  logic fab_rst_n;

  fabric_source u_source (
    .reset_request(reset_request),
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n)
  );

  // Functional mode, every other input free
  kunzum_stm dut (
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
    .clk_clus0(clk_clus[0]),
    .clk_clus1(clk_clus[1]),
    .clk_clus2(clk_clus[2]),
    .clk_clus3(clk_clus[3]),
    .clus_rst_n0(clus_rst_n[0]),
    .clus_rst_n1(clus_rst_n[1]),
    .clus_rst_n2(clus_rst_n[2]),
    .clus_rst_n3(clus_rst_n[3]),
    .clk_apb(clk_apb),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .atb_ready(atb_ready),
    .atb_afvalid(atb_afvalid)
  );

  // Probes
  logic fab_root;
  logic atb_root;
  logic enable;
  logic valid_q;
  logic afready_q;

  assign fab_root = dut.clk_fab_root;
  assign atb_root = dut.clk_atb;
  assign enable = dut.u_atb_master.enable;
  assign valid_q = dut.u_atb_master.valid_q;
  assign afready_q = dut.u_atb_master.afready_q;

  // Count the first clk_fab edges, in which the registers leave their power-up state
  logic [2:0] edges = 3'd0;
  logic       settled;

  always_ff @(posedge fab_root) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  assign settled = edges >= 3'd4;

  // Keep the enable's value after each of the last three clk_fab edges
  logic enable_1;
  logic enable_2;

  always_ff @(posedge fab_root) begin
    enable_1 <= enable;
    enable_2 <= enable_1;
  end

  // The multicycle path of 2 leaves the first atb_clk edge after a change of
  // the enable unchecked for setup. At that edge, one or two clk_fab edges
  // after the change, the sink must see the same port values with the old
  // and the new enable, so both gated flops must be low.
  always_ff @(posedge atb_root) begin
    if (settled && (enable != enable_1 || enable_1 != enable_2)) begin
      assert (!valid_q && !afready_q);
    end
  end

  // Show that the enable changes, and that the sink sees both flops high
  always_ff @(posedge fab_root) begin
    if (settled) begin
      cover (enable && !enable_1 && enable_1 == enable_2);
      cover (!enable && enable_1 && enable_1 == enable_2);
    end
  end

  always_ff @(posedge atb_root) begin
    if (settled && enable) begin
      cover (valid_q);
      cover (afready_q);
    end
  end

  // Check that clk_atb rises only with clk_fab
  logic fab_last;
  logic atb_last;

  step_delay u_fab_last (.d(fab_root), .q(fab_last));
  step_delay u_atb_last (.d(atb_root), .q(atb_last));

  always_comb begin
    if (settled && atb_root && !atb_last) begin
      assert (fab_root && !fab_last);
    end
  end

endmodule
