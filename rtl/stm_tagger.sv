// Timestamp sampler
module stm_tagger (
  input  logic        clk,
  input  logic        load,
  input  logic        advance,
  input  logic [39:0] ts_value,
  output logic [39:0] pop_ts,
  output logic [39:0] dec_ts
);

  // Sample on the pop edge, then follow the write into the decoder stage
  always_ff @(posedge clk) begin
    if (load) begin
      pop_ts <= ts_value;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dec_ts <= pop_ts;
    end
  end

endmodule
