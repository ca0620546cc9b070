// Divide-by-2 clock generator
module stm_clock_div2 (
  input  logic clk,
  input  logic clear,
  output logic clk_div
);

  logic phase;

  // Clear on a clock edge, so that the last high phase is a whole clk period
  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The constraints define clk_atb on u_out/Y, never on the register
  BUFx4_ASAP7_75t_R u_out (
    .A(phase),
    .Y(clk_div)
  );

endmodule
