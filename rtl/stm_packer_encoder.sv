// Packet encoder
module stm_packer_encoder
  import stm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        pop_load,
  input  logic [3:0]                  pop_next_master,
  input  logic                        pop_valid,
  input  logic [3:0]                  pop_master,
  input  logic [15:0]                 pop_channel,
  input  logic [39:0]                 pop_ts,

  input  logic                        dec_valid,
  input  logic [3:0]                  dec_master,
  input  logic [MASTERS-1:0]          dec_onehot,
  input  logic [15:0]                 dec_channel,
  input  logic [1:0]                  dec_type,
  input  logic [63:0]                 dec_data,
  input  logic                        dec_size64,
  input  logic [39:0]                 dec_ts,

  input  logic                        drop_valid,
  input  logic [4:0]                  drop_master,

  input  logic                        flush_start,
  input  logic                        flush_pop_old,
  output logic                        flush_old,

  output logic                        advance,
  input  logic                        head_done,
  input  logic                        head_peel,

  output logic                        head_valid,
  output logic [MASTERS-1:0]          head_onehot,
  output logic [3:0]                  head_master,
  output logic [4*PACKET_NIBBLES-1:0] head_packet,
  output logic                        head_c16,
  output logic                        head_resync,
  output logic                        head_fits_empty,
  output logic [4:0]                  head_len_all,
  output logic [4:0]                  head_room_all
);

  localparam int PACKET_BITS = 4 * PACKET_NIBBLES;
  localparam int DATA_PACKET_BITS = PACKET_BITS - 4 * C16_NIBBLES;

  logic skid_valid;
  logic accept;
  logic dec_has_ts;

  assign advance = !skid_valid;
  assign accept = advance && dec_valid;
  assign dec_has_ts = dec_type[1];

  // Decode the drop report
  logic [MASTERS-1:0] report;

  always_comb begin
    for (int m = 0; m < MASTERS; m++) begin
      report[m] = drop_valid && drop_master == 5'(m);
    end
  end

  // Keep a one-hot copy of the popped master to select its state
  logic [MASTERS-1:0] pop_onehot;

  always_ff @(posedge clk) begin
    if (pop_load) begin
      pop_onehot <= MASTERS'(1) << pop_next_master;
    end
  end

  // Store each master's last channel and timestamp
  logic [15:0]        channel_state [MASTERS];
  logic [39:0]        ts_state [MASTERS];
  logic [MASTERS-1:0] channel_ok;
  logic [MASTERS-1:0] ts_ok;
  logic [MASTERS-1:0] resync_pending;

  for (genvar m = 0; m < MASTERS; m++) begin : g_state
    logic        channel_clk;
    logic        ts_clk;
    logic [15:0] channel_q;
    logic [39:0] ts_q;
    logic        channel_ok_q;
    logic        ts_ok_q;
    logic        resync_q;
    logic        encoded;
    logic        encoded_ts;

    assign encoded = advance && dec_onehot[m];
    assign encoded_ts = encoded && dec_has_ts;

    stm_clock_gate u_channel_gate (
      .clk(clk),
      .enable(encoded),
      .test_en(scan_en),
      .gclk(channel_clk)
    );

    stm_clock_gate u_ts_gate (
      .clk(clk),
      .enable(encoded_ts),
      .test_en(scan_en),
      .gclk(ts_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_q <= dec_channel;
    end

    always_ff @(posedge ts_clk) begin
      ts_q <= dec_ts;
    end

    // Forget the state on a report, and tag the next encoded write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_ok_q <= 1'b0;
        ts_ok_q <= 1'b0;
        resync_q <= 1'b0;
      end else begin
        if (encoded) begin
          channel_ok_q <= 1'b1;
          resync_q <= 1'b0;
        end else if (report[m]) begin
          channel_ok_q <= 1'b0;
          resync_q <= 1'b1;
        end
        if (encoded_ts) begin
          ts_ok_q <= 1'b1;
        end else if (report[m]) begin
          ts_ok_q <= 1'b0;
        end
      end
    end

    assign channel_state[m] = channel_q;
    assign ts_state[m] = ts_q;
    assign channel_ok[m] = channel_ok_q;
    assign ts_ok[m] = ts_ok_q;
    assign resync_pending[m] = resync_q;
  end

  // Compare the popped write with its master's state. The decoded write of
  // the same master is encoded in this cycle, so it is compared in parallel
  // and selected late. The result loads only on advance, when that write is
  // also accepted, so the forward needs no accept term.
  logic        forward;
  logic        forward_ts;
  logic        pop_drop;
  logic        pop_channel_ok;
  logic        pop_ts_ok;
  logic [15:0] pop_channel_state;
  logic [39:0] pop_ts_state;
  logic        channel_known;
  logic        ts_known;
  logic        same_channel;
  logic [9:1]  ts_differ;

  assign forward = dec_valid && dec_master == pop_master;
  assign forward_ts = forward && dec_has_ts;
  assign pop_drop = drop_valid && drop_master == {1'b0, pop_master};

  always_comb begin
    pop_channel_ok = 1'b0;
    pop_ts_ok = 1'b0;
    pop_channel_state = 16'd0;
    pop_ts_state = 40'd0;
    for (int m = 0; m < MASTERS; m++) begin
      pop_channel_ok = pop_channel_ok | (channel_ok[m] & pop_onehot[m]);
      pop_ts_ok = pop_ts_ok | (ts_ok[m] & pop_onehot[m]);
      pop_channel_state = pop_channel_state | (channel_state[m] & {16{pop_onehot[m]}});
      pop_ts_state = pop_ts_state | (ts_state[m] & {40{pop_onehot[m]}});
    end
  end

  assign channel_known = forward || (pop_channel_ok && !pop_drop);
  assign ts_known = forward_ts || (pop_ts_ok && !pop_drop);
  assign same_channel = channel_known && (forward ? dec_channel == pop_channel
                                                  : pop_channel_state == pop_channel);

  always_comb begin
    for (int i = 1; i < TS_NIBBLES; i++) begin
      ts_differ[i] = forward_ts ? pop_ts[4*i +: 4] != dec_ts[4*i +: 4]
                                : pop_ts[4*i +: 4] != pop_ts_state[4*i +: 4];
    end
  end

  logic       pre_same_channel;
  logic       pre_ts_known;
  logic [9:1] pre_differ;
  logic       dec_forget;

  always_ff @(posedge clk) begin
    if (advance) begin
      pre_same_channel <= same_channel;
      pre_ts_known <= ts_known;
      pre_differ <= ts_differ;
    end
  end

  // Remember a report that arrives while the decoded write waits
  logic dec_drop;
  logic forget;

  assign dec_drop = drop_valid && drop_master == {1'b0, dec_master};
  assign forget = dec_drop || dec_forget;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_forget <= 1'b0;
    end else if (advance) begin
      dec_forget <= 1'b0;
    end else if (dec_drop) begin
      dec_forget <= 1'b1;
    end
  end

  // Encode the packet
  logic                        enc_c16;
  logic                        enc_resync;
  logic [9:0]                  enc_keep;
  logic [3:0]                  ts_count;
  logic [DATA_PACKET_BITS-1:0] data_packet;
  logic [4:0]                  len_data;
  logic [5:0]                  len_all;
  logic [PACKET_BITS-1:0]      enc_packet;
  logic                        enc_fits_empty;
  logic [4:0]                  enc_room_all;
  logic [4:0]                  enc_room_data;

  assign enc_c16 = !pre_same_channel || forget;
  assign enc_resync = |(resync_pending & dec_onehot) || forget;

  // Keep every nibble up to the highest one that differs
  always_comb begin
    enc_keep[0] = 1'b1;
    for (int i = 1; i < TS_NIBBLES; i++) begin
      enc_keep[i] = forget || !pre_ts_known || |(pre_differ >> (i - 1));
    end
  end

  always_comb begin
    ts_count = 4'd1;
    for (int i = 1; i < TS_NIBBLES; i++) begin
      if (enc_keep[i]) begin
        ts_count = 4'(i + 1);
      end
    end
  end

  always_comb begin
    case (dec_type)
      TYPE_PLAIN: begin
        data_packet = {48'd0, dec_data, dec_size64 ? OP_D64 : OP_D32};
        len_data = dec_size64 ? 5'd17 : 5'd9;
      end
      TYPE_MARKED: begin
        data_packet = {44'd0, dec_data, dec_size64 ? OPX_D64M : OPX_D32M, OP_EXTEND};
        len_data = dec_size64 ? 5'd18 : 5'd10;
      end
      TYPE_TIMESTAMPED: begin
        if (dec_size64) begin
          data_packet = {dec_ts, ts_count, dec_data, OPX_D64TS, OP_EXTEND};
          len_data = 5'd19 + {1'b0, ts_count};
        end else begin
          data_packet = {32'd0, dec_ts, ts_count, dec_data[31:0], OPX_D32TS, OP_EXTEND};
          len_data = 5'd11 + {1'b0, ts_count};
        end
      end
      default: begin
        data_packet = {68'd0, dec_ts, ts_count, OP_FLAG_TS};
        len_data = 5'd2 + {1'b0, ts_count};
      end
    endcase
  end

  assign enc_packet = enc_c16 ? {data_packet, dec_channel, OPX_C16, OP_EXTEND}
                              : {24'd0, data_packet};
  assign len_all = {1'b0, len_data} + (enc_c16 ? 6'd6 : 6'd0);
  assign enc_fits_empty = len_all <= 6'(WORD_NIBBLES);
  assign enc_room_all = 5'(WORD_NIBBLES - len_all);
  assign enc_room_data = 5'(WORD_NIBBLES) - len_data;

  // Catch one write in the skid register while the head stalls
  logic [MASTERS-1:0]     skid_onehot;
  logic [3:0]             skid_master;
  logic [PACKET_BITS-1:0] skid_packet;
  logic                   skid_c16;
  logic                   skid_resync;
  logic                   skid_fits_empty;
  logic [4:0]             skid_len_all;
  logic [4:0]             skid_room_all;
  logic [4:0]             skid_len_data;
  logic [4:0]             skid_room_data;

  always_ff @(posedge clk) begin
    if (advance) begin
      skid_onehot <= dec_onehot;
      skid_master <= dec_master;
      skid_packet <= enc_packet;
      skid_c16 <= enc_c16;
      skid_resync <= enc_resync;
      skid_fits_empty <= enc_fits_empty;
      skid_len_all <= len_all[4:0];
      skid_room_all <= enc_room_all;
      skid_len_data <= len_data;
      skid_room_data <= enc_room_data;
    end
  end

  // Load the head of the pack stage
  logic       head_free;
  logic [4:0] head_len_data;
  logic [4:0] head_room_data;

  assign head_free = !head_valid || head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_onehot <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || dec_valid;
        head_onehot <= skid_valid ? skid_onehot : dec_onehot;
      end
      skid_valid <= skid_valid ? !head_free : accept && !head_free;
    end
  end

  // Keep only the data packet once the channel header has ended a word. The
  // data packet then goes into an ordinary word.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_master <= skid_valid ? skid_master : dec_master;
      head_packet <= skid_valid ? skid_packet : enc_packet;
      head_c16 <= skid_valid ? skid_c16 : enc_c16;
      head_resync <= skid_valid ? skid_resync : enc_resync;
      head_fits_empty <= skid_valid ? skid_fits_empty : enc_fits_empty;
      head_len_all <= skid_valid ? skid_len_all : len_all[4:0];
      head_room_all <= skid_valid ? skid_room_all : enc_room_all;
      head_len_data <= skid_valid ? skid_len_data : len_data;
      head_room_data <= skid_valid ? skid_room_data : enc_room_data;
    end else if (head_peel) begin
      head_packet <= head_packet >> (4 * C16_NIBBLES);
      head_c16 <= 1'b0;
      head_resync <= 1'b0;
      head_fits_empty <= 1'b1;
      head_len_all <= head_len_data;
      head_room_all <= head_room_data;
    end
  end

  // Carry the flush marks with their writes
  logic pop_old;
  logic dec_old;
  logic skid_old;
  logic head_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_old <= 1'b0;
      dec_old <= 1'b0;
      skid_old <= 1'b0;
      head_old <= 1'b0;
    end else if (flush_start) begin
      pop_old <= 1'b1;
      dec_old <= 1'b1;
      skid_old <= 1'b1;
      head_old <= 1'b1;
    end else begin
      if (advance) begin
        pop_old <= flush_pop_old;
        dec_old <= pop_old;
        skid_old <= dec_old;
      end
      if (head_free) begin
        head_old <= skid_valid ? skid_old : dec_old;
      end
    end
  end

  assign flush_old = (pop_valid && pop_old) || (dec_valid && dec_old)
                     || (skid_valid && skid_old) || (head_valid && head_old);

endmodule
