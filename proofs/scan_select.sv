// Scan select proof

// Check that a flop takes SI in shift and D in functional mode. The solver
// clocks every flop on each step, as the single scan clock does in shift.
module scan_select_check #(
  parameter SHIFT = 0,
  parameter FUNC = 0
) (
  input D,
  input SE,
  input SI,
  input QN
);

  reg started;
  reg d_last;
  reg si_last;

  initial started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    d_last <= D;
    si_last <= SI;
  end

  always @* begin
    if (SHIFT && `SHIFT_MODE) begin
      assert (SE);
      if (started) begin
        assert (QN == !si_last);
      end
    end
    if (FUNC && !`SHIFT_MODE) begin
      assert (!SE);
      if (started) begin
        assert (QN == !d_last);
      end
    end
  end

endmodule

// Hold the test controls as the mode does, and leave every other input free
module scan_select_proof (
  input scan_clk
);

  stm_port dut (
    .clk_clus(scan_clk),
    .clk_fab(scan_clk),
    .scan_mode(`SHIFT_MODE == 1),
    .scan_en(`SHIFT_MODE == 1)
  );

endmodule
