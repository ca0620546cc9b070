// Round-robin read arbiter over every master
module stm_arbiter
  import stm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [ALL_MASTERS-1:0] request_one,
  input  logic [ALL_MASTERS-1:0] request_two,
  input  logic                   credit,
  output logic [ALL_MASTERS-1:0] grant,
  output logic                   grant_valid
);

  logic [ALL_MASTERS-1:0] after_last;
  logic [ALL_MASTERS-1:0] request;
  logic [ALL_MASTERS-1:0] masked;
  logic [ALL_MASTERS-1:0] below_masked;
  logic [ALL_MASTERS-1:0] below_request;
  logic [ALL_MASTERS-1:0] winner;
  logic [ALL_MASTERS-1:0] after_winner;
  logic                   any;

  // OR the bits below each bit, in log steps
  function automatic logic [ALL_MASTERS-1:0] below_or(input logic [ALL_MASTERS-1:0] value);
    logic [ALL_MASTERS-1:0] result;
    result = value << 1;
    for (int step = 1; step < ALL_MASTERS; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // A master granted in the last cycle has a read in flight that its count does not show yet
  always_comb begin
    request = (grant & request_two) | (~grant & request_one);
    masked = request & after_last;
    below_masked = below_or(masked);
    below_request = below_or(request);
    any = |request;
    if (|masked) begin
      winner = masked & ~below_masked;
      after_winner = below_masked;
    end else begin
      winner = request & ~below_request;
      after_winner = below_request;
    end
  end

  // Register the grant and move the priority past it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
      after_last <= '0;
    end else begin
      grant <= winner & {ALL_MASTERS{credit}};
      grant_valid <= any && credit;
      if (any && credit) begin
        after_last <= after_winner;
      end
    end
  end

endmodule
