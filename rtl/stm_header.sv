// Master header and overflow marker insertion
module stm_header
  import stm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [ALL_MASTERS-1:0]     grant,
  input  logic                       grant_valid,
  input  logic [BANKS-1:0]           read_enable,
  input  logic                       read_marker,
  input  logic [BANKS-1:0][127:0]    read_data,

  output logic                       info_valid,
  output logic                       data_valid,
  output logic                       chunk_valid,
  output logic [4*CHUNK_NIBBLES-1:0] chunk_data,
  output logic [5:0]                 chunk_count
);

  localparam int PAYLOAD_BITS = 4 * WORD_NIBBLES;

  logic [ALL_MASTER_BITS-1:0] grant_master;
  logic [ALL_MASTER_BITS-1:0] info_master;
  logic [BANKS-1:0]           info_bank;
  logic                       info_marker;
  logic                       data_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]               bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0]    bank_payload;
  logic [4:0]                 bank_count;
  logic                       bank_overflow;
  logic [PAYLOAD_BITS-1:0]    data_payload;
  logic [4:0]                 data_count;
  logic                       data_overflow;
  logic [ALL_MASTER_BITS-1:0] data_master;
  logic                       data_marker;
  logic [ALL_MASTER_BITS-1:0] last_master;
  logic                       last_valid;
  logic                       new_master;
  logic                       overflow;
  logic [11:0]                master_packet;
  logic [11:0]                overflow_packet;
  logic [4*HEADER_NIBBLES-1:0] header;
  logic [PAYLOAD_BITS-1:0]    payload;
  logic [4:0]                 payload_count;

  // Encode the granted master
  always_comb begin
    grant_master = '0;
    for (int m = 0; m < ALL_MASTERS; m++) begin
      grant_master = grant_master | ({ALL_MASTER_BITS{grant[m]}} & ALL_MASTER_BITS'(m));
    end
  end

  // Follow the read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      info_valid <= grant_valid;
      data_valid <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    info_master <= grant_master;
    info_bank <= read_enable;
    info_marker <= read_marker;
    data_master <= info_master;
    data_marker <= info_marker;
  end

  // Select the bank that was read
  always_comb begin
    bank_payload = '0;
    bank_count = '0;
    bank_overflow = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_word = read_data[b];
      bank_payload = bank_payload | ({PAYLOAD_BITS{info_bank[b]}} & bank_word[PAYLOAD_BITS-1:0]);
      bank_count = bank_count | ({5{info_bank[b]}} & bank_word[WORD_COUNT_LSB +: 5]);
      bank_overflow = bank_overflow | (info_bank[b] && bank_word[WORD_OVF_BIT]);
    end
  end

  // Register the macro output only after a word read
  stm_clock_gate u_data_gate (
    .clk(clk),
    .enable(|info_bank),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_payload <= bank_payload;
    data_count <= bank_count;
    data_overflow <= bank_overflow;
  end

  // Build the header of the chunk
  always_comb begin
    new_master = !last_valid || data_master != last_master;
    overflow = data_marker || data_overflow;
    master_packet = {2'b00, data_master, OP_M8};
    overflow_packet = {2'b00, data_master, OP_OVF};
    case ({new_master, overflow})
      2'b11: header = {overflow_packet, master_packet};
      2'b10: header = {12'b0, master_packet};
      2'b01: header = {12'b0, overflow_packet};
      default: header = '0;
    endcase
  end

  // Turn the unused nibbles of the word into NULL, which also pads an odd partial beat
  always_comb begin
    for (int n = 0; n < WORD_NIBBLES; n++) begin
      payload[4*n +: 4] = (!data_marker && 5'(n) < data_count) ? data_payload[4*n +: 4] : OP_NULL;
    end
    payload_count = data_marker ? '0 : data_count;
  end

  // Place the payload after the header
  always_comb begin
    case ({new_master, overflow})
      2'b11: chunk_data = {payload, header};
      2'b10, 2'b01: chunk_data = {12'b0, payload, header[11:0]};
      default: chunk_data = {24'b0, payload};
    endcase
    case ({new_master, overflow})
      2'b11: chunk_count = 6'(payload_count) + 6'd6;
      2'b10, 2'b01: chunk_count = 6'(payload_count) + 6'd3;
      default: chunk_count = 6'(payload_count);
    endcase
    chunk_valid = data_valid;
  end

  // Remember the master of the last chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (data_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      last_master <= data_master;
    end
  end

endmodule
