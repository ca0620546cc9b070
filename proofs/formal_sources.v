// Formal clock and reset sources

// Toggle clk_fab on every solver step. Start with fab_rst_n low, and let it
// fall at any step and rise once a clk_fab rising edge has seen it low. The
// interface asks for 16 edges, and one is enough here. A shorter pulse lets the
// divider restart two clk_fab edges after the ATB enable falls.
module fabric_source (
  input  wire reset_request,
  output reg  clk_fab,
  output reg  fab_rst_n
);

  reg [4:0] low_edges;

  initial begin
    clk_fab = 1'b0;
    fab_rst_n = 1'b0;
    low_edges = 5'd0;
  end

  always @($global_clock) begin
    clk_fab <= !clk_fab;
    if (!fab_rst_n) begin
      if (!clk_fab && low_edges != 5'd31) begin
        low_edges <= low_edges + 5'd1;
      end
      if (!reset_request && low_edges >= 5'd1) begin
        fab_rst_n <= 1'b1;
      end
    end else if (reset_request) begin
      fab_rst_n <= 1'b0;
      low_edges <= 5'd0;
    end
  end

endmodule

// Delay a signal by one solver step
module step_delay (
  input  wire d,
  output reg  q
);

  initial q = 1'b0;

  always @($global_clock) begin
    q <= d;
  end

endmodule
