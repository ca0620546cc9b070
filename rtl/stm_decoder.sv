// Write decoder and trigger match
module stm_decoder
  import stm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,

  input  logic                  in_valid,
  input  logic [ENTRY_BITS-1:0] in_entry,

  input  logic                  cfg_enable,
  input  logic [MASTERS-1:0]    cfg_master_en,
  input  logic [3:0]            cfg_trig_en,
  input  logic [63:0]           cfg_trig_channel,
  input  logic [63:0]           cfg_trig_mask,

  output logic                  dec_valid,
  output logic [3:0]            dec_master,
  output logic [MASTERS-1:0]    dec_onehot,
  output logic [15:0]           dec_channel,
  output logic [1:0]            dec_type,
  output logic [63:0]           dec_data,
  output logic                  dec_size64,
  output logic [3:0]            trig_match
);

  // Check the master enable
  logic [3:0]  in_master;
  logic [15:0] in_channel;
  logic        in_enabled;
  logic [3:0]  in_match;

  assign in_master = in_entry[3:0];
  assign in_channel = in_entry[ENTRY_CHANNEL_LSB +: 16];
  assign in_enabled = in_valid && cfg_enable && cfg_master_en[in_master];

  // Compare the channel with each trigger
  always_comb begin
    for (int t = 0; t < TRIGGERS; t++) begin
      in_match[t] = cfg_trig_en[t]
                    && ((in_channel ^ cfg_trig_channel[16*t +: 16]) & cfg_trig_mask[16*t +: 16]) == 16'd0;
    end
  end

  // Register the decoded write
  logic [3:0] dec_trig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_onehot <= '0;
      dec_trig <= 4'd0;
    end else if (advance) begin
      dec_valid <= in_enabled;
      dec_onehot <= in_enabled ? MASTERS'(1) << in_master : '0;
      dec_trig <= in_enabled ? in_match : 4'd0;
    end else begin
      dec_trig <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dec_master <= in_master;
      dec_channel <= in_channel;
      dec_type <= in_entry[ENTRY_TYPE_LSB +: 2];
      dec_data <= in_entry[ENTRY_DATA_LSB +: 64];
      dec_size64 <= in_entry[ENTRY_SIZE_BIT];
    end
  end

  // Drive the trigger port from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_match <= 4'd0;
    end else begin
      trig_match <= dec_trig;
    end
  end

endmodule
