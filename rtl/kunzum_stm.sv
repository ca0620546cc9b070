// Kunzum-STM top
module kunzum_stm
  import stm_pkg::*;
(
  input  logic         clk_fab,
  input  logic         fab_rst_n,
  input  logic         clk_clus0,
  input  logic         clk_clus1,
  input  logic         clk_clus2,
  input  logic         clk_clus3,
  input  logic         clus_rst_n0,
  input  logic         clus_rst_n1,
  input  logic         clus_rst_n2,
  input  logic         clus_rst_n3,
  input  logic         clk_apb,
  input  logic         apb_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [7:0]   axi0_awid,
  input  logic [39:0]  axi0_awaddr,
  input  logic [7:0]   axi0_awlen,
  input  logic [2:0]   axi0_awsize,
  input  logic [1:0]   axi0_awburst,
  input  logic         axi0_awvalid,
  output logic         axi0_awready,
  input  logic [63:0]  axi0_wdata,
  input  logic [7:0]   axi0_wstrb,
  input  logic         axi0_wlast,
  input  logic         axi0_wvalid,
  output logic         axi0_wready,
  output logic [7:0]   axi0_bid,
  output logic [1:0]   axi0_bresp,
  output logic         axi0_bvalid,
  input  logic         axi0_bready,

  input  logic [7:0]   axi1_awid,
  input  logic [39:0]  axi1_awaddr,
  input  logic [7:0]   axi1_awlen,
  input  logic [2:0]   axi1_awsize,
  input  logic [1:0]   axi1_awburst,
  input  logic         axi1_awvalid,
  output logic         axi1_awready,
  input  logic [63:0]  axi1_wdata,
  input  logic [7:0]   axi1_wstrb,
  input  logic         axi1_wlast,
  input  logic         axi1_wvalid,
  output logic         axi1_wready,
  output logic [7:0]   axi1_bid,
  output logic [1:0]   axi1_bresp,
  output logic         axi1_bvalid,
  input  logic         axi1_bready,

  input  logic [7:0]   axi2_awid,
  input  logic [39:0]  axi2_awaddr,
  input  logic [7:0]   axi2_awlen,
  input  logic [2:0]   axi2_awsize,
  input  logic [1:0]   axi2_awburst,
  input  logic         axi2_awvalid,
  output logic         axi2_awready,
  input  logic [63:0]  axi2_wdata,
  input  logic [7:0]   axi2_wstrb,
  input  logic         axi2_wlast,
  input  logic         axi2_wvalid,
  output logic         axi2_wready,
  output logic [7:0]   axi2_bid,
  output logic [1:0]   axi2_bresp,
  output logic         axi2_bvalid,
  input  logic         axi2_bready,

  input  logic [7:0]   axi3_awid,
  input  logic [39:0]  axi3_awaddr,
  input  logic [7:0]   axi3_awlen,
  input  logic [2:0]   axi3_awsize,
  input  logic [1:0]   axi3_awburst,
  input  logic         axi3_awvalid,
  output logic         axi3_awready,
  input  logic [63:0]  axi3_wdata,
  input  logic [7:0]   axi3_wstrb,
  input  logic         axi3_wlast,
  input  logic         axi3_wvalid,
  output logic         axi3_wready,
  output logic [7:0]   axi3_bid,
  output logic [1:0]   axi3_bresp,
  output logic         axi3_bvalid,
  input  logic         axi3_bready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic [39:0]  ts_value,

  output logic         atb_clk,
  output logic [127:0] atb_data,
  output logic [3:0]   atb_bytes,
  output logic [6:0]   atb_id,
  output logic         atb_valid,
  input  logic         atb_ready,
  input  logic         atb_afvalid,
  output logic         atb_afready,

  output logic [3:0]   trig_out
);

  logic                                   clk_fab_root;
  logic                                   clk_apb_root;
  logic [PORTS-1:0]                       clk_clus_root;
  logic                                   clk_atb_div;
  logic                                   clk_atb;

  logic                                   fab_reset_sync_n;
  logic [PORTS-1:0]                       port_reset_n;
  logic [PORTS-1:0]                       fifo_reset_n;
  logic                                   core_reset_n;
  logic                                   east_reset_n;
  logic                                   north_reset_n;
  logic                                   atb_clear;
  logic                                   atb_reset_n;
  logic                                   atb_rst_sync_n;
  logic                                   apb_reset_n;

  logic [39:0]                            ts_north;

  logic [PORTS-1:0]                       pkt_valid;
  logic [PORTS-1:0][MASTER_BITS-1:0]      pkt_master;
  logic [PORTS-1:0][127:0]                pkt_word;
  logic [PORTS-1:0]                       drop_valid;
  logic [PORTS-1:0][MASTER_BITS-1:0]      drop_master;
  logic [PORTS-1:0][MASTERS-1:0]          fifo_busy;
  logic [PORTS-1:0][TRIGGERS-1:0]         trig_match;
  logic [PORTS-1:0]                       flush_req;
  logic [PORTS-1:0]                       flush_done;

  logic [PORTS-1:0]                       cfg_loaded;
  logic [PORTS-1:0]                       cfg_enable;
  logic [PORTS-1:0][MASTERS-1:0]          cfg_master_en;
  logic [PORTS-1:0][TRIGGERS-1:0]         cfg_trig_en;
  logic [PORTS-1:0][16*TRIGGERS-1:0]      cfg_trig_channel;
  logic [PORTS-1:0][16*TRIGGERS-1:0]      cfg_trig_mask;
  logic [6:0]                             trace_id;
  logic                                   trace_loaded;
  logic                                   pack_enable;

  logic [ALL_MASTERS-1:0]                 request_one;
  logic [ALL_MASTERS-1:0]                 request_two;
  logic [ALL_MASTERS-1:0]                 grant;
  logic                                   grant_valid;
  logic [PORTS-1:0]                       read_marker;
  logic [PORTS-1:0]                       flush_busy;
  logic                                   flush_snapshot;

  logic [BANKS-1:0]                       bank_write_enable;
  logic [PORTS-1:0][6:0]                  write_address;
  logic [PORTS-1:0][127:0]                write_data;
  logic [BANKS-1:0]                       bank_read_enable;
  logic [BANKS-1:0][6:0]                  read_address;
  logic [BANKS-1:0][127:0]                read_data;

  logic                                   info_valid;
  logic                                   data_valid;
  logic                                   chunk_valid;
  logic [4*CHUNK_NIBBLES-1:0]             chunk_data;
  logic [5:0]                             chunk_count;
  logic                                   credit;
  logic                                   beat_enable;
  logic                                   beat_space;
  logic                                   beat_idle;
  logic                                   atb_high;
  logic                                   beat_write;
  logic [127:0]                           beat_data;
  logic [3:0]                             beat_bytes;
  logic                                   cut_start;
  logic                                   cut_done;

  // Select scan_clk at every clock root in scan mode
  stm_clock_mux u_fab_mux (
    .clk_func(clk_fab),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_fab_root)
  );

  stm_clock_mux u_apb_mux (
    .clk_func(clk_apb),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_apb_root)
  );

  stm_clock_mux u_clus_mux0 (
    .clk_func(clk_clus0),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_clus_root[0])
  );

  stm_clock_mux u_clus_mux1 (
    .clk_func(clk_clus1),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_clus_root[1])
  );

  stm_clock_mux u_clus_mux2 (
    .clk_func(clk_clus2),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_clus_root[2])
  );

  stm_clock_mux u_clus_mux3 (
    .clk_func(clk_clus3),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_clus_root[3])
  );

  // Divide clk_fab for clk_atb and forward it to the sink
  stm_clock_div2 u_atb_div (
    .clk(clk_fab_root),
    .clear(atb_clear),
    .clk_div(clk_atb_div)
  );

  stm_clock_mux u_atb_mux (
    .clk_func(clk_atb_div),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_atb)
  );

  assign atb_clk = clk_atb;

  // Synchronize the resets
  stm_reset_sync u_fab_reset_sync (
    .clk(clk_fab_root),
    .rst_in_n(fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fab_reset_sync_n)
  );

  stm_reset_sync u_apb_reset_sync (
    .clk(clk_apb_root),
    .rst_in_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(apb_reset_n)
  );

  // Distribute the fabric reset from one flop per partition and per region, so that every
  // synchronous reset, the divider clear and the clk_atb synchronizer change on the same edge.
  // The keep attribute stops synthesis from merging these copies, each of which drives a local net.
  for (genvar k = 0; k < PORTS; k++) begin : g_reset
    (* keep *) always_ff @(posedge clk_fab_root) begin
      port_reset_n[k] <= fab_reset_sync_n;
      fifo_reset_n[k] <= fab_reset_sync_n;
    end
  end

  (* keep *) always_ff @(posedge clk_fab_root) begin
    core_reset_n <= fab_reset_sync_n;
    east_reset_n <= fab_reset_sync_n;
    north_reset_n <= fab_reset_sync_n;
    atb_reset_n <= fab_reset_sync_n;
    atb_clear <= !fab_reset_sync_n;
  end

  // Release clk_atb two of its edges after the divider restarts
  stm_reset_sync u_atb_reset_sync (
    .clk(clk_atb),
    .rst_in_n(atb_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(atb_rst_sync_n)
  );

  // Sample the timestamp at the north edge for every partition
  always_ff @(posedge clk_fab_root) begin
    ts_north <= ts_value;
  end

  // Partitions, north to south
  stm_port u_port0 (
    .clk_clus(clk_clus_root[0]),
    .clus_rst_n(clus_rst_n0),
    .axi_awid(axi0_awid),
    .axi_awaddr(axi0_awaddr),
    .axi_awlen(axi0_awlen),
    .axi_awsize(axi0_awsize),
    .axi_awburst(axi0_awburst),
    .axi_awvalid(axi0_awvalid),
    .axi_awready(axi0_awready),
    .axi_wdata(axi0_wdata),
    .axi_wstrb(axi0_wstrb),
    .axi_wlast(axi0_wlast),
    .axi_wvalid(axi0_wvalid),
    .axi_wready(axi0_wready),
    .axi_bid(axi0_bid),
    .axi_bresp(axi0_bresp),
    .axi_bvalid(axi0_bvalid),
    .axi_bready(axi0_bready),
    .clk_fab(clk_fab_root),
    .fab_rst_n(port_reset_n[0]),
    .pkt_valid(pkt_valid[0]),
    .pkt_master(pkt_master[0]),
    .pkt_word(pkt_word[0]),
    .drop_valid(drop_valid[0]),
    .drop_master(drop_master[0]),
    .fifo_busy(fifo_busy[0]),
    .trig_match(trig_match[0]),
    .ts_value(ts_north),
    .cfg_loaded(cfg_loaded[0]),
    .cfg_enable(cfg_enable[0]),
    .cfg_master_en(cfg_master_en[0]),
    .cfg_trig_en(cfg_trig_en[0]),
    .cfg_trig_channel(cfg_trig_channel[0]),
    .cfg_trig_mask(cfg_trig_mask[0]),
    .flush_req(flush_req[0]),
    .flush_done(flush_done[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  stm_port u_port1 (
    .clk_clus(clk_clus_root[1]),
    .clus_rst_n(clus_rst_n1),
    .axi_awid(axi1_awid),
    .axi_awaddr(axi1_awaddr),
    .axi_awlen(axi1_awlen),
    .axi_awsize(axi1_awsize),
    .axi_awburst(axi1_awburst),
    .axi_awvalid(axi1_awvalid),
    .axi_awready(axi1_awready),
    .axi_wdata(axi1_wdata),
    .axi_wstrb(axi1_wstrb),
    .axi_wlast(axi1_wlast),
    .axi_wvalid(axi1_wvalid),
    .axi_wready(axi1_wready),
    .axi_bid(axi1_bid),
    .axi_bresp(axi1_bresp),
    .axi_bvalid(axi1_bvalid),
    .axi_bready(axi1_bready),
    .clk_fab(clk_fab_root),
    .fab_rst_n(port_reset_n[1]),
    .pkt_valid(pkt_valid[1]),
    .pkt_master(pkt_master[1]),
    .pkt_word(pkt_word[1]),
    .drop_valid(drop_valid[1]),
    .drop_master(drop_master[1]),
    .fifo_busy(fifo_busy[1]),
    .trig_match(trig_match[1]),
    .ts_value(ts_north),
    .cfg_loaded(cfg_loaded[1]),
    .cfg_enable(cfg_enable[1]),
    .cfg_master_en(cfg_master_en[1]),
    .cfg_trig_en(cfg_trig_en[1]),
    .cfg_trig_channel(cfg_trig_channel[1]),
    .cfg_trig_mask(cfg_trig_mask[1]),
    .flush_req(flush_req[1]),
    .flush_done(flush_done[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  stm_port u_port2 (
    .clk_clus(clk_clus_root[2]),
    .clus_rst_n(clus_rst_n2),
    .axi_awid(axi2_awid),
    .axi_awaddr(axi2_awaddr),
    .axi_awlen(axi2_awlen),
    .axi_awsize(axi2_awsize),
    .axi_awburst(axi2_awburst),
    .axi_awvalid(axi2_awvalid),
    .axi_awready(axi2_awready),
    .axi_wdata(axi2_wdata),
    .axi_wstrb(axi2_wstrb),
    .axi_wlast(axi2_wlast),
    .axi_wvalid(axi2_wvalid),
    .axi_wready(axi2_wready),
    .axi_bid(axi2_bid),
    .axi_bresp(axi2_bresp),
    .axi_bvalid(axi2_bvalid),
    .axi_bready(axi2_bready),
    .clk_fab(clk_fab_root),
    .fab_rst_n(port_reset_n[2]),
    .pkt_valid(pkt_valid[2]),
    .pkt_master(pkt_master[2]),
    .pkt_word(pkt_word[2]),
    .drop_valid(drop_valid[2]),
    .drop_master(drop_master[2]),
    .fifo_busy(fifo_busy[2]),
    .trig_match(trig_match[2]),
    .ts_value(ts_north),
    .cfg_loaded(cfg_loaded[2]),
    .cfg_enable(cfg_enable[2]),
    .cfg_master_en(cfg_master_en[2]),
    .cfg_trig_en(cfg_trig_en[2]),
    .cfg_trig_channel(cfg_trig_channel[2]),
    .cfg_trig_mask(cfg_trig_mask[2]),
    .flush_req(flush_req[2]),
    .flush_done(flush_done[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  stm_port u_port3 (
    .clk_clus(clk_clus_root[3]),
    .clus_rst_n(clus_rst_n3),
    .axi_awid(axi3_awid),
    .axi_awaddr(axi3_awaddr),
    .axi_awlen(axi3_awlen),
    .axi_awsize(axi3_awsize),
    .axi_awburst(axi3_awburst),
    .axi_awvalid(axi3_awvalid),
    .axi_awready(axi3_awready),
    .axi_wdata(axi3_wdata),
    .axi_wstrb(axi3_wstrb),
    .axi_wlast(axi3_wlast),
    .axi_wvalid(axi3_wvalid),
    .axi_wready(axi3_wready),
    .axi_bid(axi3_bid),
    .axi_bresp(axi3_bresp),
    .axi_bvalid(axi3_bvalid),
    .axi_bready(axi3_bready),
    .clk_fab(clk_fab_root),
    .fab_rst_n(port_reset_n[3]),
    .pkt_valid(pkt_valid[3]),
    .pkt_master(pkt_master[3]),
    .pkt_word(pkt_word[3]),
    .drop_valid(drop_valid[3]),
    .drop_master(drop_master[3]),
    .fifo_busy(fifo_busy[3]),
    .trig_match(trig_match[3]),
    .ts_value(ts_north),
    .cfg_loaded(cfg_loaded[3]),
    .cfg_enable(cfg_enable[3]),
    .cfg_master_en(cfg_master_en[3]),
    .cfg_trig_en(cfg_trig_en[3]),
    .cfg_trig_channel(cfg_trig_channel[3]),
    .cfg_trig_mask(cfg_trig_mask[3]),
    .flush_req(flush_req[3]),
    .flush_done(flush_done[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // Per-master FIFOs, two banks for each partition
  stm_fifo_ctrl u_fifo_ctrl0 (
    .clk(clk_fab_root),
    .rst_n(fifo_reset_n[0]),
    .pkt_valid(pkt_valid[0]),
    .pkt_master(pkt_master[0]),
    .pkt_word(pkt_word[0]),
    .drop_valid(drop_valid[0]),
    .drop_master(drop_master[0]),
    .fifo_busy(fifo_busy[0]),
    .request_one(request_one[MASTERS*0 +: MASTERS]),
    .request_two(request_two[MASTERS*0 +: MASTERS]),
    .grant(grant[MASTERS*0 +: MASTERS]),
    .read_marker(read_marker[0]),
    .write_enable(bank_write_enable[2*0 +: 2]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_enable(bank_read_enable[2*0 +: 2]),
    .read_address(read_address[2*0 +: 2]),
    .flush_snapshot(flush_snapshot),
    .flush_busy(flush_busy[0])
  );

  stm_fifo_ctrl u_fifo_ctrl1 (
    .clk(clk_fab_root),
    .rst_n(fifo_reset_n[1]),
    .pkt_valid(pkt_valid[1]),
    .pkt_master(pkt_master[1]),
    .pkt_word(pkt_word[1]),
    .drop_valid(drop_valid[1]),
    .drop_master(drop_master[1]),
    .fifo_busy(fifo_busy[1]),
    .request_one(request_one[MASTERS*1 +: MASTERS]),
    .request_two(request_two[MASTERS*1 +: MASTERS]),
    .grant(grant[MASTERS*1 +: MASTERS]),
    .read_marker(read_marker[1]),
    .write_enable(bank_write_enable[2*1 +: 2]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_enable(bank_read_enable[2*1 +: 2]),
    .read_address(read_address[2*1 +: 2]),
    .flush_snapshot(flush_snapshot),
    .flush_busy(flush_busy[1])
  );

  stm_fifo_ctrl u_fifo_ctrl2 (
    .clk(clk_fab_root),
    .rst_n(fifo_reset_n[2]),
    .pkt_valid(pkt_valid[2]),
    .pkt_master(pkt_master[2]),
    .pkt_word(pkt_word[2]),
    .drop_valid(drop_valid[2]),
    .drop_master(drop_master[2]),
    .fifo_busy(fifo_busy[2]),
    .request_one(request_one[MASTERS*2 +: MASTERS]),
    .request_two(request_two[MASTERS*2 +: MASTERS]),
    .grant(grant[MASTERS*2 +: MASTERS]),
    .read_marker(read_marker[2]),
    .write_enable(bank_write_enable[2*2 +: 2]),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .read_enable(bank_read_enable[2*2 +: 2]),
    .read_address(read_address[2*2 +: 2]),
    .flush_snapshot(flush_snapshot),
    .flush_busy(flush_busy[2])
  );

  stm_fifo_ctrl u_fifo_ctrl3 (
    .clk(clk_fab_root),
    .rst_n(fifo_reset_n[3]),
    .pkt_valid(pkt_valid[3]),
    .pkt_master(pkt_master[3]),
    .pkt_word(pkt_word[3]),
    .drop_valid(drop_valid[3]),
    .drop_master(drop_master[3]),
    .fifo_busy(fifo_busy[3]),
    .request_one(request_one[MASTERS*3 +: MASTERS]),
    .request_two(request_two[MASTERS*3 +: MASTERS]),
    .grant(grant[MASTERS*3 +: MASTERS]),
    .read_marker(read_marker[3]),
    .write_enable(bank_write_enable[2*3 +: 2]),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .read_enable(bank_read_enable[2*3 +: 2]),
    .read_address(read_address[2*3 +: 2]),
    .flush_snapshot(flush_snapshot),
    .flush_busy(flush_busy[3])
  );

  stm_sram_bank u_bank0 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_enable(bank_read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0])
  );

  stm_sram_bank u_bank1 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[1]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_enable(bank_read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1])
  );

  stm_sram_bank u_bank2 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[2]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_enable(bank_read_enable[2]),
    .read_address(read_address[2]),
    .read_data(read_data[2])
  );

  stm_sram_bank u_bank3 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[3]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_enable(bank_read_enable[3]),
    .read_address(read_address[3]),
    .read_data(read_data[3])
  );

  stm_sram_bank u_bank4 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[4]),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .read_enable(bank_read_enable[4]),
    .read_address(read_address[4]),
    .read_data(read_data[4])
  );

  stm_sram_bank u_bank5 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[5]),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .read_enable(bank_read_enable[5]),
    .read_address(read_address[5]),
    .read_data(read_data[5])
  );

  stm_sram_bank u_bank6 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[6]),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .read_enable(bank_read_enable[6]),
    .read_address(read_address[6]),
    .read_data(read_data[6])
  );

  stm_sram_bank u_bank7 (
    .clk(clk_fab_root),
    .write_enable(bank_write_enable[7]),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .read_enable(bank_read_enable[7]),
    .read_address(read_address[7]),
    .read_data(read_data[7])
  );

  // Read path
  stm_arbiter u_arbiter (
    .clk(clk_fab_root),
    .rst_n(core_reset_n),
    .request_one(request_one),
    .request_two(request_two),
    .credit(credit),
    .grant(grant),
    .grant_valid(grant_valid)
  );

  stm_header u_header (
    .clk(clk_fab_root),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .grant(grant),
    .grant_valid(grant_valid),
    .read_enable(bank_read_enable),
    .read_marker(|read_marker),
    .read_data(read_data),
    .info_valid(info_valid),
    .data_valid(data_valid),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_count(chunk_count)
  );

  // Hold the first beat after a fabric reset until the image is loaded, so that its atb_id is TRACEID
  assign pack_enable = beat_enable && trace_loaded;

  stm_stream_packer u_stream_packer (
    .clk(clk_fab_root),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_count(chunk_count),
    .grant_valid(grant_valid),
    .info_valid(info_valid),
    .data_valid(data_valid),
    .credit(credit),
    .beat_enable(pack_enable),
    .beat_space(beat_space),
    .beat_idle(beat_idle),
    .atb_high(atb_high),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .cut_start(cut_start),
    .cut_done(cut_done)
  );

  stm_atb_master u_atb_master (
    .clk_fab(clk_fab_root),
    .fab_rst_n(east_reset_n),
    .clk_atb(clk_atb),
    .atb_rst_n(atb_rst_sync_n),
    .atb_clear(atb_clear),
    .scan_en(scan_en),
    .trace_id(trace_id),
    .beat_write(beat_write),
    .beat_data(beat_data),
    .beat_bytes(beat_bytes),
    .beat_enable(beat_enable),
    .beat_space(beat_space),
    .beat_idle(beat_idle),
    .atb_high(atb_high),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .flush_snapshot(flush_snapshot),
    .flush_busy(|flush_busy),
    .cut_start(cut_start),
    .cut_done(cut_done),
    .atb_data(atb_data),
    .atb_bytes(atb_bytes),
    .atb_id(atb_id),
    .atb_valid(atb_valid),
    .atb_ready(atb_ready),
    .atb_afvalid(atb_afvalid),
    .atb_afready(atb_afready)
  );

  // Triggers
  stm_trigger u_trigger (
    .clk(clk_fab_root),
    .rst_n(east_reset_n),
    .trig_match(trig_match),
    .trig_out(trig_out)
  );

  // Registers
  stm_apb_regs u_apb_regs (
    .clk_apb(clk_apb_root),
    .apb_rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_fab(clk_fab_root),
    .fab_rst_n(north_reset_n),
    .scan_en(scan_en),
    .cfg_loaded(cfg_loaded),
    .cfg_enable(cfg_enable),
    .cfg_master_en(cfg_master_en),
    .cfg_trig_en(cfg_trig_en),
    .cfg_trig_channel(cfg_trig_channel),
    .cfg_trig_mask(cfg_trig_mask),
    .trace_id(trace_id),
    .trace_loaded(trace_loaded)
  );

endmodule
