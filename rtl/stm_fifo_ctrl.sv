// Per-master FIFO control of one partition
module stm_fifo_ctrl
  import stm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pkt_valid,
  input  logic [MASTER_BITS-1:0] pkt_master,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           pkt_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   drop_valid,
  output logic [MASTER_BITS-1:0] drop_master,
  output logic [MASTERS-1:0]     fifo_busy,

  output logic [MASTERS-1:0]     request_one,
  output logic [MASTERS-1:0]     request_two,
  input  logic [MASTERS-1:0]     grant,
  output logic                   read_marker,

  output logic [1:0]             write_enable,
  output logic [6:0]             write_address,
  output logic [127:0]           write_data,
  output logic [1:0]             read_enable,
  output logic [1:0][6:0]        read_address,

  input  logic                   flush_snapshot,
  output logic                   flush_busy
);

  localparam int ADMIT_COUNT = FIFO_DEPTH - RESYNC_FREE;

  logic                   word_valid;
  logic [MASTER_BITS-1:0] word_master;
  logic [125:0]           word;

  logic [MASTERS-1:0][FIFO_POINTER_BITS-1:0] write_pointer;
  logic [MASTERS-1:0][FIFO_POINTER_BITS-1:0] read_pointer;
  logic [MASTERS-1:0][FIFO_COUNT_BITS-1:0]   count;
  logic [MASTERS-1:0]                        dropping;
  logic [MASTERS-1:0]                        marker;
  logic [MASTERS-1:0]                        flush_words;
  logic [MASTERS-1:0]                        flush_marker;
  logic [MASTERS-1:0][FIFO_POINTER_BITS-1:0] flush_end;

  logic [MASTERS-1:0]                        selected;
  logic [MASTERS-1:0]                        accept;
  logic [MASTERS-1:0]                        discard;
  logic [MASTERS-1:0]                        read_word;
  logic [MASTERS-1:0]                        lone_marker;
  logic [MASTERS-1:0]                        marker_free;
  logic [MASTERS-1:0]                        marker_next;
  logic [MASTERS-1:0]                        dropping_next;
  logic [MASTERS-1:0][FIFO_COUNT_BITS-1:0]   count_next;
  logic [MASTERS-1:0][FIFO_POINTER_BITS-1:0] write_pointer_next;
  logic [MASTERS-1:0][FIFO_POINTER_BITS-1:0] read_pointer_next;
  logic [MASTERS-1:0]                        flush_extend;
  logic                                      report;
  logic                                      word_marker;

  // Register the partition's word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_master <= pkt_master;
    word <= pkt_word[125:0];
  end

  // Admit, discard and read for each master
  always_comb begin
    report = 1'b0;
    for (int m = 0; m < MASTERS; m++) begin
      selected[m] = word_valid && word_master == MASTER_BITS'(m);
      if (dropping[m]) begin
        accept[m] = selected[m] && word[WORD_RESYNC_BIT] && count[m] <= FIFO_COUNT_BITS'(ADMIT_COUNT);
      end else begin
        accept[m] = selected[m] && count[m] != FIFO_COUNT_BITS'(FIFO_DEPTH);
      end
      discard[m] = selected[m] && !accept[m];
      report = report | (discard[m] && (!dropping[m] || word[WORD_RESYNC_BIT]));

      read_word[m] = grant[m] && count[m] != '0;
      lone_marker[m] = grant[m] && count[m] == '0;
      marker_free[m] = marker[m] && !lone_marker[m];

      case ({accept[m], read_word[m]})
        2'b10: count_next[m] = count[m] + 1'b1;
        2'b01: count_next[m] = count[m] - 1'b1;
        default: count_next[m] = count[m];
      endcase
      write_pointer_next[m] = write_pointer[m] + FIFO_POINTER_BITS'(accept[m]);
      read_pointer_next[m] = read_pointer[m] + FIFO_POINTER_BITS'(read_word[m]);

      // A stored word takes the pending marker with it
      marker_next[m] = !accept[m] && (marker_free[m] || discard[m]);
      dropping_next[m] = dropping[m] ? !accept[m] : discard[m];
    end
  end

  // Steer the write to the master's bank
  always_comb begin
    write_enable = '0;
    write_address = '0;
    word_marker = 1'b0;
    for (int m = 0; m < MASTERS; m++) begin
      write_enable[m / BANK_MASTERS] = write_enable[m / BANK_MASTERS] | accept[m];
      write_address = write_address | ({7{selected[m]}} & {3'(m % BANK_MASTERS), write_pointer[m]});
      word_marker = word_marker | (selected[m] && marker_free[m]);
    end
    write_data = {1'b0, word_marker, word};
  end

  // Steer the granted read to the master's bank
  always_comb begin
    read_enable = '0;
    read_address = '0;
    for (int m = 0; m < MASTERS; m++) begin
      read_enable[m / BANK_MASTERS] = read_enable[m / BANK_MASTERS] | read_word[m];
      read_address[m / BANK_MASTERS] = read_address[m / BANK_MASTERS] | ({7{read_word[m]}} & {3'(m % BANK_MASTERS), read_pointer[m]});
    end
    read_marker = |lone_marker;
  end

  // Judge only after rst_n has been low at an edge, because the reset register stage that
  // drives it powers up at random. Synthesis drops the flop with the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A grant always finds a stored word or a pending marker
  assert property (@(posedge clk) !(reset_seen && rst_n && |(lone_marker & ~marker)));

  // Update pointers, counts and requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      dropping <= '0;
      marker <= '0;
      request_one <= '0;
      request_two <= '0;
      drop_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      count <= count_next;
      dropping <= dropping_next;
      marker <= marker_next;
      for (int m = 0; m < MASTERS; m++) begin
        request_one[m] <= count_next[m] != '0 || marker_next[m];
        request_two[m] <= count_next[m] > FIFO_COUNT_BITS'(1);
      end
      drop_valid <= report;
    end
  end

  always_ff @(posedge clk) begin
    drop_master <= word_master;
  end

  assign fifo_busy = request_two;

  // Record what a flush must drain, including the word that carries a recorded marker
  assign flush_extend = flush_marker & accept & marker_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_words <= '0;
      flush_marker <= '0;
      flush_busy <= 1'b0;
    end else begin
      for (int m = 0; m < MASTERS; m++) begin
        if (flush_snapshot) begin
          flush_words[m] <= count_next[m] != '0;
          flush_marker[m] <= marker_next[m];
        end else if (flush_extend[m]) begin
          flush_words[m] <= 1'b1;
          flush_marker[m] <= 1'b0;
        end else begin
          if (read_word[m] && read_pointer_next[m] == flush_end[m]) begin
            flush_words[m] <= 1'b0;
          end
          if (lone_marker[m]) begin
            flush_marker[m] <= 1'b0;
          end
        end
      end
      flush_busy <= |(flush_words | flush_marker);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MASTERS; m++) begin
      if (flush_snapshot || flush_extend[m]) begin
        flush_end[m] <= write_pointer_next[m];
      end
    end
  end

endmodule
