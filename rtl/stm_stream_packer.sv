// Stream packer, chunks into 32-nibble beats
module stm_stream_packer
  import stm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       chunk_valid,
  input  logic [4*CHUNK_NIBBLES-1:0] chunk_data,
  input  logic [5:0]                 chunk_count,
  input  logic                       grant_valid,
  input  logic                       info_valid,
  input  logic                       data_valid,
  output logic                       credit,

  input  logic                       beat_enable,
  input  logic                       beat_space,
  input  logic                       beat_idle,
  input  logic                       atb_high,
  output logic                       beat_write,
  output logic [127:0]               beat_data,
  output logic [3:0]                 beat_bytes,

  input  logic                       cut_start,
  output logic                       cut_done
);

  localparam int ACC_NIBBLES = BEAT_NIBBLES - 1 + CHUNK_NIBBLES;
  localparam int ACC_BITS = 4 * ACC_NIBBLES;
  localparam int CHUNK_BITS = 4 * CHUNK_NIBBLES;
  localparam int QUEUE_BITS = 2;
  localparam logic [ACC_BITS-1:0] ASYNC_PATTERN = {{(ACC_BITS - 4 * (ASYNC_NIBBLES - 1)){1'b0}}, {(4 * (ASYNC_NIBBLES - 1)){1'b1}}};

  logic [CHUNK_BITS-1:0]   queue_data [PACK_QUEUE];
  logic [5:0]              queue_count [PACK_QUEUE];
  logic [QUEUE_BITS-1:0]   queue_write;
  logic [QUEUE_BITS-1:0]   queue_read;
  logic [2:0]              queue_used;
  logic [2:0]              used;
  logic                    head_valid;
  logic [CHUNK_BITS-1:0]   head_data;
  logic [5:0]              head_count;

  logic [ACC_BITS-1:0]     acc;
  logic [6:0]              fill;
  logic                    fill_high;
  logic                    nothing_coming;
  logic                    holding;
  logic                    emit_full;
  logic                    emit_partial;
  logic                    take;
  logic [ACC_BITS-1:0]     residue;
  logic [ACC_BITS-1:0]     placed;
  logic [6:0]              fill_base;

  logic                    cut_active;
  logic [2:0]              cut_left;

  // Queue the chunks, one clock gate per entry
  for (genvar e = 0; e < PACK_QUEUE; e++) begin : g_entry
    logic                  entry_clk;
    logic [CHUNK_BITS-1:0] entry_data;
    logic [5:0]            entry_count;

    stm_clock_gate u_gate (
      .clk(clk),
      .enable(chunk_valid && queue_write == QUEUE_BITS'(e)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= chunk_data;
      entry_count <= chunk_count;
    end

    assign queue_data[e] = entry_data;
    assign queue_count[e] = entry_count;
  end

  assign head_valid = queue_used != '0;
  assign head_data = queue_data[queue_read];
  assign head_count = queue_count[queue_read];

  // Count the chunks granted and not yet packed
  always_comb begin
    used = queue_used + 3'(grant_valid) + 3'(info_valid) + 3'(data_valid);
    credit = used < 3'(PACK_QUEUE) || take;
  end

  // Decide what leaves and what enters the accumulator. A short beat leaves when no chunk is on
  // its way, or when the buffer is empty and the next edge falls between clk_atb edges, because
  // the sink would otherwise idle; waiting for a burst's next chunk would break the latency limit.
  always_comb begin
    fill_high = fill >= 7'(BEAT_NIBBLES);
    nothing_coming = !grant_valid && !info_valid && !data_valid && !head_valid;
    holding = cut_active && cut_left == '0;
    emit_full = beat_enable && beat_space && fill_high;
    emit_partial = beat_enable && beat_space && !fill_high && fill != '0 && (holding || (beat_idle && (nothing_coming || atb_high)));
    take = head_valid && !holding && (!fill_high || (emit_full && fill < 7'(2 * BEAT_NIBBLES)));
  end

  // Shift the accumulator down after a beat and append the chunk at the fill level
  always_comb begin
    if (emit_full) begin
      residue = acc >> (4 * BEAT_NIBBLES);
      fill_base = fill - 7'(BEAT_NIBBLES);
    end else if (emit_partial) begin
      residue = acc;
      fill_base = '0;
    end else begin
      residue = acc;
      fill_base = fill;
    end
    placed = ACC_BITS'(head_data) << {fill[4:0], 2'b00};
  end

  // Place the chunk at nibble 0 behind a short beat, so the shift amount stays a plain register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc <= ASYNC_PATTERN;
      fill <= 7'(ASYNC_NIBBLES);
    end else begin
      if (emit_partial) begin
        acc <= ACC_BITS'(head_data) & {ACC_BITS{take}};
      end else begin
        acc <= residue | (placed & {ACC_BITS{take}});
      end
      fill <= fill_base + (take ? 7'(head_count) : 7'd0);
    end
  end

  // Offer the first 32 nibbles as a beat, padded to whole bytes
  always_comb begin
    beat_write = emit_full || emit_partial;
    beat_data = acc[127:0];
    beat_bytes = emit_full ? 4'hF : 4'((fill[4:0] - 5'd1) >> 1);
  end

  // Judge only after rst_n has been low at an edge, because the reset register stage that
  // drives it powers up at random. Synthesis drops the flop with the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The credits keep every granted chunk within the queue
  assert property (@(posedge clk) !(reset_seen && rst_n && chunk_valid && !take && queue_used == 3'(PACK_QUEUE)));

  // Move the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_BITS'(chunk_valid);
      queue_read <= queue_read + QUEUE_BITS'(take);
      queue_used <= queue_used + 3'(chunk_valid) - 3'(take);
    end
  end

  // Cut the stream for a flush after the chunks already granted, then empty the accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_active <= 1'b0;
      cut_done <= 1'b0;
    end else begin
      cut_done <= holding && fill == '0;
      if (cut_start) begin
        cut_active <= 1'b1;
      end else if (holding && fill == '0) begin
        cut_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cut_start) begin
      cut_left <= used - 3'(take);
    end else if (cut_active && take) begin
      cut_left <= cut_left - 1'b1;
    end
  end

endmodule
