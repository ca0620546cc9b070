// ATB master with beat buffer and flush
module stm_atb_master
  import stm_pkg::*;
(
  input  logic             clk_fab,
  input  logic             fab_rst_n,
  input  logic             clk_atb,
  input  logic             atb_rst_n,
  input  logic             atb_clear,
  input  logic             scan_en,
  input  logic [6:0]       trace_id,

  input  logic             beat_write,
  input  logic [127:0]     beat_data,
  input  logic [3:0]       beat_bytes,
  output logic             beat_enable,
  output logic             beat_space,
  output logic             beat_idle,
  output logic             atb_high,

  output logic [PORTS-1:0] flush_req,
  input  logic [PORTS-1:0] flush_done,
  output logic             flush_snapshot,
  input  logic             flush_busy,
  output logic             cut_start,
  input  logic             cut_done,

  output logic [127:0]     atb_data,
  output logic [3:0]       atb_bytes,
  output logic [6:0]       atb_id,
  output logic             atb_valid,
  input  logic             atb_ready,
  input  logic             atb_afvalid,
  output logic             atb_afready
);

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_SNAPSHOT,
    FLUSH_SETTLE,
    FLUSH_DRAIN,
    FLUSH_CUT,
    FLUSH_DELIVER,
    FLUSH_HOLD
  } flush_state_t;

  logic [127:0]     entry_data [2];
  logic [3:0]       entry_bytes [2];
  logic [1:0]       write_pointer;
  logic [1:0]       write_pointer_next;
  logic [1:0]       published;
  logic             atb_phase;
  logic [1:0]       read_pointer;
  logic [1:0]       level;

  logic             offer;
  logic             load;
  logic             out_clk;
  logic             valid_q;
  logic             afvalid_q;
  logic             afready_q;
  logic             finish;

  logic             enable;
  logic             enable_next;
  logic             clk_atb_rises;

  // Keep the state register as written, so that its bits keep their names in the netlist
  (* fsm_encoding = "none" *)
  flush_state_t     state;
  flush_state_t     state_next;
  logic [PORTS-1:0] done_q;
  logic [1:0]       flush_mark;
  logic [1:0]       hold_count;

  // Hold the beats, one clock gate per entry
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic [3:0]   bytes;

    stm_clock_gate u_gate (
      .clk(clk_fab),
      .enable(beat_write && write_pointer[0] == 1'(e)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat_data;
      bytes <= beat_bytes;
    end

    assign entry_data[e] = data;
    assign entry_bytes[e] = bytes;
  end

  assign write_pointer_next = write_pointer + 2'(beat_write);

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Follow the divider's phase, so the pointer that clk_atb samples changes only on the
  // clk_fab edges between clk_atb edges. Hardware loses no cycle by this, and a zero-delay
  // simulation, in which clk_atb rises a delta after clk_fab, then agrees with it. The phase
  // flop is kept apart from the identical one in the divider, whose clock pin is an early tap.
  (* keep *) always_ff @(posedge clk_fab) begin
    if (atb_clear) begin
      atb_phase <= 1'b0;
    end else begin
      atb_phase <= !atb_phase;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      published <= '0;
    end else if (atb_phase) begin
      published <= write_pointer_next;
    end
  end

  // The read pointer is a clk_atb flop, timed as a synchronous path
  always_comb begin
    level = write_pointer - read_pointer;
    beat_space = level != 2'd2;
    beat_idle = level == 2'd0;
    beat_enable = enable;
    atb_high = atb_phase;
  end

  // Present a beat on clk_atb
  always_comb begin
    offer = published != read_pointer;
    load = offer && (!valid_q || atb_ready);
  end

  always_ff @(posedge clk_atb) begin
    if (!atb_rst_n) begin
      valid_q <= 1'b0;
      read_pointer <= '0;
      afvalid_q <= 1'b0;
      afready_q <= 1'b0;
    end else begin
      valid_q <= load || (valid_q && !atb_ready);
      read_pointer <= read_pointer + 2'(load);
      afvalid_q <= atb_afvalid;
      afready_q <= finish;
    end
  end

  stm_clock_gate u_out_gate (
    .clk(clk_atb),
    .enable(load || !atb_rst_n),
    .test_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    atb_data <= entry_data[read_pointer[0]];
  end

  always_ff @(posedge out_clk) begin
    if (!atb_rst_n) begin
      atb_bytes <= '0;
      atb_id <= '0;
    end else begin
      atb_bytes <= entry_bytes[read_pointer[0]];
      atb_id <= trace_id;
    end
  end

  // Gate the handshake outputs from the edge on which the divider stops until the clk_atb flops
  // have been cleared after a fabric reset. The enable never changes on a clk_atb edge and
  // rises only while both flops are low, which the constraints rely on for a multicycle path
  // from it to the ports.
  always_comb begin
    if (atb_clear) begin
      enable_next = 1'b0;
    end else if (atb_rst_n) begin
      enable_next = 1'b1;
    end else begin
      enable_next = enable;
    end
  end

  always_ff @(posedge clk_fab) begin
    enable <= enable_next;
  end

  assign atb_valid = valid_q && enable;
  assign atb_afready = afready_q && enable;

  // Check the edges on which the enable changes. A clk_atb rising edge comes with a clk_fab
  // edge when the divider is neither cleared nor in its high phase.
  assign clk_atb_rises = !atb_clear && !atb_phase;

  // Judge the rising enable only once the clk_atb flops have seen their reset, because they power
  // up at random and clk_atb stops while the divider is cleared. Synthesis drops the flop with the
  // assertion.
  logic atb_reset_seen = 1'b0;

  always_ff @(posedge clk_atb) begin
    if (!atb_rst_n) begin
      atb_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk_fab) !(atb_reset_seen && !enable && enable_next && (valid_q || afready_q || clk_atb_rises)));
  assert property (@(posedge clk_fab) !(enable && !enable_next && clk_atb_rises));

  // Collect the partitions, record the FIFOs, drain them and cut the stream
  always_comb begin
    state_next = state;
    case (state)
      FLUSH_IDLE: begin
        if (afvalid_q && enable && done_q == '0) begin
          state_next = FLUSH_REQUEST;
        end
      end
      FLUSH_REQUEST: begin
        if (&done_q) begin
          state_next = FLUSH_SNAPSHOT;
        end
      end
      FLUSH_SNAPSHOT: state_next = FLUSH_SETTLE;
      FLUSH_SETTLE: state_next = FLUSH_DRAIN;
      FLUSH_DRAIN: begin
        if (!flush_busy) begin
          state_next = FLUSH_CUT;
        end
      end
      FLUSH_CUT: begin
        if (cut_done) begin
          state_next = FLUSH_DELIVER;
        end
      end
      FLUSH_DELIVER: begin
        if (afready_q) begin
          state_next = FLUSH_HOLD;
        end
      end
      default: begin
        if (hold_count == '0) begin
          state_next = FLUSH_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      state <= FLUSH_IDLE;
      done_q <= '0;
    end else begin
      state <= state_next;
      done_q <= flush_done;
    end
  end

  // Drive each partition's request from a flop of its own
  for (genvar k = 0; k < PORTS; k++) begin : g_request
    (* keep *) always_ff @(posedge clk_fab) begin
      if (!fab_rst_n) begin
        flush_req[k] <= 1'b0;
      end else begin
        flush_req[k] <= state_next == FLUSH_REQUEST;
      end
    end
  end

  // Record the last beat of the cut, and wait for the sink's next sample of atb_afvalid
  always_ff @(posedge clk_fab) begin
    if (state == FLUSH_CUT) begin
      flush_mark <= write_pointer;
    end
    if (state != FLUSH_HOLD) begin
      hold_count <= 2'd2;
    end else begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign flush_snapshot = state == FLUSH_SNAPSHOT;
  assign cut_start = state == FLUSH_DRAIN && !flush_busy;

  // Acknowledge once the sink has taken the last beat of the cut
  assign finish = state == FLUSH_DELIVER && read_pointer == flush_mark && (!valid_q || atb_ready) && !afready_q;

endmodule
