// AXI4 write slave
module stm_axi_slave
  import stm_pkg::*;
(
  input  logic                  clk,
  input  logic                  axi_rst_n,
  input  logic                  link_rst_n,

  input  logic [7:0]            axi_awid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]           axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,

  input  logic [63:0]           axi_wdata,
  input  logic [7:0]            axi_wstrb,
  input  logic                  axi_wlast,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,

  output logic [7:0]            axi_bid,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,

  output logic                  fifo_load,
  output logic                  fifo_push,
  output logic [ENTRY_BITS-1:0] fifo_entry,
  input  logic                  fifo_full,
  input  logic                  fifo_full_if_push
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  // Decode and check the address channel
  logic       aw_size64;
  logic       aw_size_ok;
  logic       aw_wrap_len_ok;
  logic       aw_aligned;
  logic       aw_error;
  logic [6:2] aw_mask;
  logic       aw_fire;

  assign aw_size64 = axi_awsize == 3'd3;
  assign aw_size_ok = axi_awsize == 3'd2 || axi_awsize == 3'd3;
  assign aw_wrap_len_ok = axi_awlen == 8'd1 || axi_awlen == 8'd3 || axi_awlen == 8'd7 || axi_awlen == 8'd15;
  assign aw_aligned = aw_size64 ? axi_awaddr[2:0] == 3'd0 : axi_awaddr[1:0] == 2'd0;
  assign aw_error = !aw_size_ok || axi_awburst == 2'd3 || !aw_aligned
                    || (axi_awburst == BURST_WRAP && !aw_wrap_len_ok);

  // Mask the wrapping address bits, in 32-bit words
  assign aw_mask = aw_size64 ? {axi_awlen[3:0], 1'b0} : {1'b0, axi_awlen[3:0]};

  // Hold the current and the pending burst
  logic        awready_q;
  logic        wready_q;

  logic        cur_valid;
  logic [23:2] cur_addr;
  logic        cur_size64;
  logic        cur_fixed;
  logic        cur_wrap;
  logic [6:2]  cur_mask;
  logic [7:0]  cur_id;
  logic        cur_error;
  logic [7:0]  cur_left;
  logic        cur_last;

  logic        pend_valid;
  logic [23:2] pend_addr;
  logic        pend_size64;
  logic        pend_fixed;
  logic        pend_wrap;
  logic [6:2]  pend_mask;
  logic [7:0]  pend_id;
  logic        pend_error;
  logic [7:0]  pend_len;

  assign aw_fire = axi_awvalid && axi_awready;

  // Check each beat
  logic        w_fire;
  logic        lane_high;
  logic        strobe_ok;
  logic        beat_error;
  logic        burst_end;
  logic        cur_free;
  logic [23:2] addr_step;
  logic [23:2] addr_next;

  assign w_fire = axi_wvalid && axi_wready;
  assign lane_high = cur_addr[2];
  assign strobe_ok = cur_size64 ? &axi_wstrb : (lane_high ? &axi_wstrb[7:4] : &axi_wstrb[3:0]);
  assign beat_error = !strobe_ok || (axi_wlast != cur_last);
  assign burst_end = w_fire && cur_last;
  assign cur_free = !cur_valid || burst_end;

  assign fifo_load = w_fire;
  assign fifo_push = w_fire && !cur_error && !beat_error;

  // Step the beat address
  assign addr_step = cur_addr + (cur_size64 ? 22'd2 : 22'd1);

  always_comb begin
    addr_next = addr_step;
    if (cur_fixed) begin
      addr_next = cur_addr;
    end else if (cur_wrap) begin
      addr_next = {cur_addr[23:7], (cur_addr[6:2] & ~cur_mask) | (addr_step[6:2] & cur_mask)};
    end
  end

  // Select the lane for the FIFO entry
  logic [63:0] lane_data;

  assign lane_data = cur_size64 ? axi_wdata : {32'd0, lane_high ? axi_wdata[63:32] : axi_wdata[31:0]};
  assign fifo_entry = {cur_size64, lane_data, cur_addr[4:3], cur_addr[23:8], cur_id[3:0]};

  // Load the next burst as the current one ends
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      cur_valid <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      if (cur_free) begin
        cur_valid <= pend_valid || aw_fire;
      end
      if (cur_free) begin
        pend_valid <= 1'b0;
      end else if (aw_fire) begin
        pend_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_free && pend_valid) begin
      cur_addr <= pend_addr;
      cur_size64 <= pend_size64;
      cur_fixed <= pend_fixed;
      cur_wrap <= pend_wrap;
      cur_mask <= pend_mask;
      cur_id <= pend_id;
      cur_error <= pend_error;
      cur_left <= pend_len;
      cur_last <= pend_len == 8'd0;
    end else if (cur_free && aw_fire) begin
      cur_addr <= axi_awaddr[23:2];
      cur_size64 <= aw_size64;
      cur_fixed <= axi_awburst == BURST_FIXED;
      cur_wrap <= axi_awburst == BURST_WRAP;
      cur_mask <= aw_mask;
      cur_id <= axi_awid;
      cur_error <= aw_error;
      cur_left <= axi_awlen;
      cur_last <= axi_awlen == 8'd0;
    end else if (w_fire) begin
      cur_addr <= addr_next;
      cur_error <= cur_error || beat_error;
      cur_left <= cur_left - 8'd1;
      cur_last <= cur_left == 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire && !cur_free) begin
      pend_addr <= axi_awaddr[23:2];
      pend_size64 <= aw_size64;
      pend_fixed <= axi_awburst == BURST_FIXED;
      pend_wrap <= axi_awburst == BURST_WRAP;
      pend_mask <= aw_mask;
      pend_id <= axi_awid;
      pend_error <= aw_error;
      pend_len <= axi_awlen;
    end
  end

  // Queue the responses, head in entry 0
  logic [RESP_DEPTH-1:0][7:0] resp_id;
  logic [RESP_DEPTH-1:0]      resp_error;
  logic [2:0] resp_count;
  logic [2:0] resp_count_next;
  logic       resp_pop;
  logic       bvalid_q;

  assign resp_pop = axi_bvalid && axi_bready;
  assign resp_count_next = resp_count + {2'd0, burst_end} - {2'd0, resp_pop};

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      resp_count <= 3'd0;
      bvalid_q <= 1'b0;
      resp_id <= '0;
      resp_error <= '0;
    end else begin
      resp_count <= resp_count_next;
      bvalid_q <= resp_count_next != 3'd0;
      for (int i = 0; i < RESP_DEPTH; i++) begin
        if (burst_end && 3'(i) == resp_count - {2'd0, resp_pop}) begin
          resp_id[i] <= cur_id;
          resp_error[i] <= cur_error || beat_error;
        end else if (resp_pop && i < RESP_DEPTH - 1) begin
          resp_id[i] <= resp_id[i + 1];
          resp_error[i] <= resp_error[i + 1];
        end
      end
    end
  end

  // Drop bvalid as soon as the cluster reset asserts
  assign axi_bvalid = bvalid_q && axi_rst_n;
  assign axi_bid = resp_id[0];
  assign axi_bresp = {resp_error[0], 1'b0};

  // Predict the next cycle for the ready registers
  logic cur_valid_next;
  logic cur_last_next;
  logic full_next;

  always_comb begin
    cur_valid_next = cur_valid;
    cur_last_next = cur_last;
    if (cur_free) begin
      cur_valid_next = pend_valid || aw_fire;
      cur_last_next = pend_valid ? pend_len == 8'd0 : axi_awlen == 8'd0;
    end else if (w_fire) begin
      cur_last_next = cur_left == 8'd1;
    end
  end

  assign full_next = fifo_push ? fifo_full_if_push : fifo_full;

  // Hold a last beat until the response queue has room
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= !(pend_valid ? !cur_free : aw_fire && !cur_free);
      wready_q <= cur_valid_next && !full_next
                  && !(cur_last_next && resp_count_next == 3'(RESP_DEPTH));
    end
  end

  // Gate the readies with both resets: the link reset, which changes only at
  // clk_clus edges, and the cluster reset, which drops them at once.
  assign axi_awready = awready_q && link_rst_n && axi_rst_n;
  assign axi_wready = wready_q && link_rst_n && axi_rst_n;

endmodule
