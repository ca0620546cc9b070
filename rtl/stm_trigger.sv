// Trigger outputs
module stm_trigger
  import stm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [PORTS-1:0][TRIGGERS-1:0] trig_match,
  output logic [TRIGGERS-1:0]            trig_out
);

  logic [TRIGGERS-1:0] merged;
  logic [TRIGGERS-1:0] any_match;

  // Merge the partitions' matches
  always_comb begin
    merged = '0;
    for (int p = 0; p < PORTS; p++) begin
      merged = merged | trig_match[p];
    end
  end

  // Drive the port from a flop of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_match <= '0;
      trig_out <= '0;
    end else begin
      any_match <= merged;
      trig_out <= any_match;
    end
  end

endmodule
