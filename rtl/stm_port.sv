// Port partition
module stm_port
  import stm_pkg::*;
(
  input  logic               clk_clus,
  input  logic               clus_rst_n,

  input  logic [7:0]         axi_awid,
  input  logic [39:0]        axi_awaddr,
  input  logic [7:0]         axi_awlen,
  input  logic [2:0]         axi_awsize,
  input  logic [1:0]         axi_awburst,
  input  logic               axi_awvalid,
  output logic               axi_awready,
  input  logic [63:0]        axi_wdata,
  input  logic [7:0]         axi_wstrb,
  input  logic               axi_wlast,
  input  logic               axi_wvalid,
  output logic               axi_wready,
  output logic [7:0]         axi_bid,
  output logic [1:0]         axi_bresp,
  output logic               axi_bvalid,
  input  logic               axi_bready,

  input  logic               clk_fab,
  input  logic               fab_rst_n,

  output logic               pkt_valid,
  output logic [4:0]         pkt_master,
  output logic [127:0]       pkt_word,
  input  logic               drop_valid,
  input  logic [4:0]         drop_master,
  input  logic [MASTERS-1:0] fifo_busy,
  output logic [3:0]         trig_match,

  input  logic [39:0]        ts_value,

  input  logic               cfg_loaded,
  input  logic               cfg_enable,
  input  logic [MASTERS-1:0] cfg_master_en,
  input  logic [3:0]         cfg_trig_en,
  input  logic [63:0]        cfg_trig_channel,
  input  logic [63:0]        cfg_trig_mask,

  input  logic               flush_req,
  output logic               flush_done,

  input  logic               scan_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         scan_out
);

  // Tie off scan, stitched in the flow
  assign scan_out = 2'b00;

  // Synchronize the resets
  // u_link_clus_sync takes the link reset at once, also between clk_clus
  // edges, and u_link_clus_retime passes it on at clk_clus edges only, so that
  // the AXI readies, the burst state and the write pointer change on one edge.
  logic link_async_n;
  logic link_clus_n;
  logic axi_rst_n;
  logic fab_rst_q;
  logic link_fab_n;

  stm_reset_sync u_link_clus_sync (
    .clk(clk_clus),
    .rst_in_n(clus_rst_n && fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(link_async_n)
  );

  stm_sync u_link_clus_retime (
    .clk(clk_clus),
    .d(link_async_n),
    .q(link_clus_n)
  );

  stm_reset_sync u_axi_sync (
    .clk(clk_clus),
    .rst_in_n(clus_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(axi_rst_n)
  );

  // Register the fabric reset once to cut its fan-out path
  always_ff @(posedge clk_fab) begin
    fab_rst_q <= fab_rst_n;
  end

  // Bring both link resets into clk_fab
  logic link_async_fab_n;
  logic link_clus_fab_n;

  stm_sync u_link_async_fab_sync (
    .clk(clk_fab),
    .d(link_async_n),
    .q(link_async_fab_n)
  );

  stm_sync u_link_clus_fab_sync (
    .clk(clk_fab),
    .d(link_clus_n),
    .q(link_clus_fab_n)
  );

  // Hold the read side in reset until the write side has cleared its pointer
  // clk_clus can be far slower than the fabric reset. link_clus_n follows
  // link_async_n two clk_clus edges later and rises one edge after the write
  // pointer clears, so the wait ends on link_clus_n low and then high, seen
  // after link_async_n has risen.
  logic link_low_seen;
  logic link_done;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_q || !link_async_fab_n) begin
      link_low_seen <= 1'b0;
      link_done <= 1'b0;
    end else begin
      if (!link_clus_fab_n) begin
        link_low_seen <= 1'b1;
      end
      if (link_low_seen && link_clus_fab_n) begin
        link_done <= 1'b1;
      end
    end
  end

  assign link_fab_n = fab_rst_q && link_done;

  // Accept AXI writes
  logic                  fifo_load;
  logic                  fifo_push;
  logic [ENTRY_BITS-1:0] fifo_entry;
  logic                  fifo_full;
  logic                  fifo_full_if_push;

  stm_axi_slave u_axi (
    .clk(clk_clus),
    .axi_rst_n(axi_rst_n),
    .link_rst_n(link_clus_n),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .fifo_load(fifo_load),
    .fifo_push(fifo_push),
    .fifo_entry(fifo_entry),
    .fifo_full(fifo_full),
    .fifo_full_if_push(fifo_full_if_push)
  );

  // Cross into clk_fab
  logic                  advance;
  logic                  pop_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] pop_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  pop_valid;
  logic [ENTRY_BITS-1:0] pop_entry;
  logic [3:0]            pop_wptr;
  logic [3:0]            pop_rptr;

  stm_cdc_fifo #(
    .WIDTH(ENTRY_BITS)
  ) u_fifo (
    .scan_en(scan_en),
    .wr_clk(clk_clus),
    .wr_rst_n(link_clus_n),
    .wr_load(fifo_load),
    .wr_push(fifo_push),
    .wr_data(fifo_entry),
    .wr_full(fifo_full),
    .wr_full_if_push(fifo_full_if_push),
    .rd_clk(clk_fab),
    .rd_link_n(link_fab_n),
    .rd_rst_n(fab_rst_q),
    .rd_advance(advance),
    .rd_allow(cfg_loaded),
    .rd_load(pop_load),
    .rd_next(pop_next),
    .rd_valid(pop_valid),
    .rd_data(pop_entry),
    .rd_wptr(pop_wptr),
    .rd_rptr(pop_rptr)
  );

  // Sample the timestamp
  logic [39:0] pop_ts;
  logic [39:0] dec_ts;

  stm_tagger u_tagger (
    .clk(clk_fab),
    .load(pop_load),
    .advance(advance),
    .ts_value(ts_value),
    .pop_ts(pop_ts),
    .dec_ts(dec_ts)
  );

  // Decode
  logic               dec_valid;
  logic [3:0]         dec_master;
  logic [MASTERS-1:0] dec_onehot;
  logic [15:0]        dec_channel;
  logic [1:0]         dec_type;
  logic [63:0]        dec_data;
  logic               dec_size64;

  stm_decoder u_decoder (
    .clk(clk_fab),
    .rst_n(fab_rst_q),
    .advance(advance),
    .in_valid(pop_valid),
    .in_entry(pop_entry),
    .cfg_enable(cfg_enable),
    .cfg_master_en(cfg_master_en),
    .cfg_trig_en(cfg_trig_en),
    .cfg_trig_channel(cfg_trig_channel),
    .cfg_trig_mask(cfg_trig_mask),
    .dec_valid(dec_valid),
    .dec_master(dec_master),
    .dec_onehot(dec_onehot),
    .dec_channel(dec_channel),
    .dec_type(dec_type),
    .dec_data(dec_data),
    .dec_size64(dec_size64),
    .trig_match(trig_match)
  );

  // Register the drop report at the edge
  // The report leaves a top register with only half the period for the wire,
  // and the encoder's decode of it needs most of a period of its own.
  logic       drop_valid_q;
  logic [4:0] drop_master_q;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_q) begin
      drop_valid_q <= 1'b0;
    end else begin
      drop_valid_q <= drop_valid;
    end
  end

  always_ff @(posedge clk_fab) begin
    drop_master_q <= drop_master;
  end

  // Register the FIFO levels at the edge
  // Each level feeds the word arbiter's eligibility, which takes most of a
  // period after the half period that the top's register and the wire use.
  logic [MASTERS-1:0] fifo_busy_q;

  always_ff @(posedge clk_fab) begin
    fifo_busy_q <= fifo_busy;
  end

  // Pack into words
  stm_packer u_packer (
    .clk(clk_fab),
    .rst_n(fab_rst_q),
    .scan_en(scan_en),
    .pop_load(pop_load),
    .pop_next_master(pop_next[3:0]),
    .pop_valid(pop_valid),
    .pop_master(pop_entry[3:0]),
    .pop_channel(pop_entry[ENTRY_CHANNEL_LSB +: 16]),
    .pop_ts(pop_ts),
    .pop_wptr(pop_wptr),
    .pop_rptr(pop_rptr),
    .dec_valid(dec_valid),
    .dec_master(dec_master),
    .dec_onehot(dec_onehot),
    .dec_channel(dec_channel),
    .dec_type(dec_type),
    .dec_data(dec_data),
    .dec_size64(dec_size64),
    .dec_ts(dec_ts),
    .advance(advance),
    .fifo_busy(fifo_busy_q),
    .drop_valid(drop_valid_q),
    .drop_master(drop_master_q),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .pkt_valid(pkt_valid),
    .pkt_master(pkt_master),
    .pkt_word(pkt_word)
  );

endmodule
