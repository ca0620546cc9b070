// Open words and word output
module stm_packer_words
  import stm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        head_valid,
  input  logic [MASTERS-1:0]          head_onehot,
  input  logic [3:0]                  head_master,
  input  logic [4*PACKET_NIBBLES-1:0] head_packet,
  input  logic                        head_c16,
  input  logic                        head_resync,
  input  logic                        head_fits_empty,
  input  logic [4:0]                  head_len_all,
  input  logic [4:0]                  head_room_all,
  output logic                        head_done,
  output logic                        head_peel,

  input  logic [MASTERS-1:0]          fifo_busy,
  input  logic                        drop_valid,
  input  logic [4:0]                  drop_master,
  input  logic                        sweep_start,
  output logic                        sweep_active,

  output logic                        pkt_valid,
  output logic [4:0]                  pkt_master,
  output logic [127:0]                pkt_word
);

  localparam int PAYLOAD_BITS = 4 * WORD_NIBBLES;

  // Gather the word state of the masters
  logic [4:0]              count [MASTERS];
  logic [PAYLOAD_BITS-1:0] payload [MASTERS];
  logic [MASTERS-1:0]      flag;
  logic [MASTERS-1:0]      drop_pending;
  logic [MASTERS-1:0]      sweep;
  logic [MASTERS-1:0]      nonempty;
  logic [MASTERS-1:0]      report;
  logic [MASTERS-1:0]      send_sel;
  logic                    send_valid;
  logic [3:0]              send_master;

  // Read the head's word
  logic [4:0]              head_count;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic                    head_flag;
  logic                    head_sent;

  always_comb begin
    head_count = 5'd0;
    head_payload = '0;
    for (int m = 0; m < MASTERS; m++) begin
      head_count = head_count | (count[m] & {5{head_onehot[m]}});
      head_payload = head_payload | (payload[m] & {PAYLOAD_BITS{head_onehot[m]}});
    end
  end

  assign head_flag = |(flag & head_onehot);
  assign head_sent = |(head_onehot & send_sel);

  // Take the whole packet, or only its channel header where the two fit into
  // no word together. The data packet then follows in the next cycle.
  logic [4:0] fresh_count;

  assign head_done = head_valid && head_fits_empty;
  assign head_peel = head_valid && !head_fits_empty;
  assign fresh_count = head_fits_empty ? head_len_all : 5'(C16_NIBBLES);

  // Fit behind the open word. A resync packet only starts an empty word.
  logic       open_ok;
  logic       open_fit_all;
  logic       open_fit_c16;
  logic [4:0] open_count;

  assign open_ok = !head_resync || head_count == 5'd0;
  assign open_fit_all = open_ok && head_fits_empty && head_count <= head_room_all;
  assign open_fit_c16 = open_ok && head_c16 && !head_fits_empty
                        && head_count <= 5'(WORD_NIBBLES - C16_NIBBLES);
  assign open_count = head_count + fresh_count;

  // Send the open word at this edge when the head does not fit behind it, so
  // that the head starts a fresh word without a stall. The word takes the
  // output slot from the selected send, whose word stays open.
  logic               send_now;
  logic               fresh;
  logic [MASTERS-1:0] leave;
  logic [4:0]         new_count;

  assign send_now = head_valid && !head_sent && !open_fit_all && !open_fit_c16;
  assign fresh = head_sent || send_now;
  assign leave = send_now ? head_onehot : send_sel;
  assign new_count = fresh ? fresh_count : open_count;

  // Shift the packet behind the open word. Nibbles from the base up are all
  // written, because the count alone marks the end of the word.
  logic [PAYLOAD_BITS-1:0] open_shifted;
  logic [PAYLOAD_BITS-1:0] open_mask;
  logic [PAYLOAD_BITS-1:0] shifted;
  logic [PAYLOAD_BITS-1:0] write_mask;

  assign open_shifted = PAYLOAD_BITS'(head_packet << {head_count, 2'b00});

  always_comb begin
    for (int j = 0; j < WORD_NIBBLES; j++) begin
      open_mask[4*j +: 4] = {4{5'(j) >= head_count}};
    end
  end

  assign shifted = fresh ? head_packet[PAYLOAD_BITS-1:0] : open_shifted;
  assign write_mask = fresh ? '1 : open_mask;

  always_comb begin
    for (int m = 0; m < MASTERS; m++) begin
      report[m] = drop_valid && drop_master == 5'(m);
    end
  end

  // Keep the open word of each master
  for (genvar m = 0; m < MASTERS; m++) begin : g_word
    logic                    word_clk;
    logic [PAYLOAD_BITS-1:0] payload_q;
    logic [4:0]              count_q;
    logic [4:0]              count_next;
    logic                    holds_next;
    logic                    flag_q;
    logic                    drop_pending_q;
    logic                    sweep_q;

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(head_onehot[m]),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      payload_q <= (payload_q & ~write_mask) | (shifted & write_mask);
    end

    always_comb begin
      if (head_onehot[m] && head_valid) begin
        count_next = new_count;
      end else if (leave[m]) begin
        count_next = 5'd0;
      end else begin
        count_next = count_q;
      end
    end

    // Every packet is at least three nibbles long, so the word holds trace
    // after this edge exactly when it takes a packet or stays unsent
    assign holds_next = (head_onehot[m] && head_valid) || (!leave[m] && count_q != 5'd0);

    // Clear the resync flag on a report
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q <= 5'd0;
        flag_q <= 1'b0;
        drop_pending_q <= 1'b0;
        sweep_q <= 1'b0;
      end else begin
        count_q <= count_next;
        if (report[m]) begin
          flag_q <= 1'b0;
        end else if (head_onehot[m] && head_valid && head_resync) begin
          flag_q <= 1'b1;
        end else if (leave[m]) begin
          flag_q <= 1'b0;
        end
        if (report[m]) begin
          drop_pending_q <= holds_next;
        end else if (leave[m]) begin
          drop_pending_q <= 1'b0;
        end
        if (sweep_start) begin
          sweep_q <= holds_next;
        end else if (leave[m]) begin
          sweep_q <= 1'b0;
        end
      end
    end

    assign payload[m] = payload_q;
    assign count[m] = count_q;
    assign flag[m] = flag_q;
    assign drop_pending[m] = drop_pending_q;
    assign sweep[m] = sweep_q;
    assign nonempty[m] = count_q != 5'd0;
  end

  assign sweep_active = |sweep;

  // Send selection for the next cycle. The head's master goes first, so a
  // write leaves in the cycle after its packet. Other words go round robin
  // while their FIFO at the top has room, or for a drop report or a flush.
  // A report or a flush urges only a word that stays open at this edge, and a
  // send at once still takes the slot.
  logic               head_busy;
  logic               head_urgent;
  logic               head_request;
  logic [MASTERS-1:0] eligible;
  logic [MASTERS-1:0] rr_mask;
  logic [MASTERS-1:0] masked;
  logic [MASTERS-1:0] pick_from;
  logic [MASTERS-1:0] pick_lower;
  logic [MASTERS-1:0] pick;
  logic [MASTERS-1:0] pick_above;
  logic [3:0]         pick_master;

  assign head_busy = |(head_onehot & fifo_busy);
  assign head_urgent = !fresh && |(head_onehot & (drop_pending | sweep));
  assign head_request = head_peel || (head_valid && (!head_busy || head_urgent));
  assign eligible = nonempty & ~send_sel & ~head_onehot & (~fifo_busy | drop_pending | sweep);
  assign masked = eligible & rr_mask;
  assign pick_from = masked != '0 ? masked : eligible;

  // Take the lowest eligible master, and start above it next time
  always_comb begin
    for (int m = 0; m < MASTERS; m++) begin
      pick_lower[m] = |(pick_from & ((MASTERS'(1) << m) - MASTERS'(1)));
    end
    pick = pick_from & ~pick_lower;
    for (int m = 0; m < MASTERS; m++) begin
      pick_above[m] = |(pick & ((MASTERS'(1) << m) - MASTERS'(1)));
    end
    pick_master = 4'd0;
    for (int m = 0; m < MASTERS; m++) begin
      pick_master = pick_master | (4'(m) & {4{pick[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_sel <= '0;
      send_valid <= 1'b0;
      send_master <= 4'd0;
      rr_mask <= '0;
    end else begin
      send_sel <= head_request ? head_onehot : pick;
      send_valid <= head_request || eligible != '0;
      send_master <= head_request ? head_master : pick_master;
      if (!head_request && eligible != '0) begin
        rr_mask <= pick_above;
      end
    end
  end

  // Drive the word port from registers
  logic [4:0]              sel_count;
  logic                    sel_flag;
  logic [PAYLOAD_BITS-1:0] sel_payload;
  logic [PAYLOAD_BITS-1:0] sel_mask;
  logic [127:0]            sel_word;
  logic [127:0]            head_word;

  always_comb begin
    sel_count = 5'd0;
    sel_payload = '0;
    for (int m = 0; m < MASTERS; m++) begin
      sel_count = sel_count | (count[m] & {5{send_sel[m]}});
      sel_payload = sel_payload | (payload[m] & {PAYLOAD_BITS{send_sel[m]}});
    end
    for (int j = 0; j < WORD_NIBBLES; j++) begin
      sel_mask[4*j +: 4] = {4{5'(j) < sel_count}};
    end
  end

  assign sel_flag = |(flag & send_sel);
  assign sel_word = {2'b00, sel_flag, sel_count, sel_payload & sel_mask};
  assign head_word = {2'b00, head_flag, head_count, head_payload & ~open_mask};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_master <= 5'd0;
    end else begin
      pkt_valid <= send_valid || send_now;
      pkt_master <= {1'b0, send_now ? head_master : send_master};
    end
  end

  // Load zero while nothing is selected
  always_ff @(posedge clk) begin
    pkt_word <= send_now ? head_word : sel_word;
  end

endmodule
