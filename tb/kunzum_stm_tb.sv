// Kunzum-STM testbench

module kunzum_stm_tb;
  import stm_ref_pkg::*;

  // Registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TRACEID = 12'h008;
  localparam logic [11:0] MASTER_EN0 = 12'h010;
  localparam logic [11:0] MASTER_EN1 = 12'h014;
  localparam logic [11:0] TRIG0 = 12'h020;
  localparam logic [11:0] TRIG_EN = 12'h030;
  localparam logic [11:0] ID = 12'h0FC;

  // Inputs change this long after their clock edge, because the DUT's clocks pass through cells and reach
  // its flops a few delta cycles after the bench's edge
  localparam real DRIVE = 0.1;

  // scan_clk trails the bench's clk_fab edges by this much, so that the monitors sample the outputs before
  // the scan_clk edge that updates them, and atb_clk with it
  localparam longint SCAN_LAG_PS = 1;

  // An AXI output may change this close to the edge that launched it, for the delta cycles of the clock
  // path in RTL and in zero-delay gate-level simulation
  localparam longint EDGE_SLACK_PS = 3;

  // Auto traffic kinds
  localparam int AUTO_OFF = 0;
  localparam int AUTO_WORKLOAD = 1;
  localparam int AUTO_MIXED = 2;
  localparam int AUTO_RANDOM = 3;
  localparam int AUTO_STAMPED = 4;
  localparam int AUTO_SPLIT = 5;

  stm_model model = new();

  // Clocks and resets
  logic clk_fab = 1'b0;
  logic fab_rst_n = 1'b1;
  logic clk_clus [4] = '{default: 1'b0};
  logic clus_rst_n [4] = '{default: 1'b1};
  logic clk_apb = 1'b0;
  logic apb_rst_n = 1'b1;
  logic atb_clk;
  longint clus_period_ps [4] = '{default: 1000};
  longint clus_phase_ps [4] = '{default: 0};
  longint fab_period_ps = 938;

  // Clock inputs of the DUT, held low while scan_clk replaces them
  logic clk_fab_port = 1'b0;
  logic clk_clus_port [4] = '{default: 1'b0};
  logic clk_apb_port = 1'b0;
  bit scan_capture = 1'b0;
  bit scan_clock_on = 1'b0;
  int apb_edges = 0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Timestamp, ATB, triggers, scan
  logic [39:0] ts_value = '0;
  logic [127:0] atb_data;
  logic [3:0] atb_bytes;
  logic [6:0] atb_id;
  logic atb_valid;
  logic atb_ready = 1'b0;
  logic atb_afvalid = 1'b0;
  logic atb_afready;
  logic [3:0] trig_out;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Stimulus state shared with the port blocks
  stm_request req_aw [4][$];
  stm_request req_w [4][$];
  int outstanding [4] = '{default: 0};
  int bready_mode [4] = '{default: 0};
  int auto_kind [4] = '{default: 0};
  int auto_gap [4] = '{default: 0};
  int auto_next [4] = '{default: 0};
  int auto_base = 0;
  int split_writes [4][16] = '{default: '{default: 0}};
  int w_count [4] = '{default: 0};
  int aw_waits [4] = '{default: 0};
  int w_waits [4] = '{default: 0};
  int w_idle [4] = '{default: 0};
  int clus_edges [4] = '{default: 0};
  longint clus_assert_ps [4] = '{default: 0};
  longint clus_rise_ps [4] = '{default: -1000000};
  longint scan_rise_ps = -1000000;
  logic [1:0] readies [4];
  bit axi_judged [4] = '{default: 1'b0};
  longint last_w_ps = 0;

  // Bench state
  string test = "smoke";
  longint fab_cycle = -1;
  int atb_idle = 0;
  bit ts_hold = 1'b0;
  logic [39:0] ts_jump = '0;
  logic [39:0] ts_step = 40'd1;
  bit fab_judged = 1'b0;
  bit apb_judged = 1'b0;
  bit trig_judged = 1'b0;
  bit trig_exact = 1'b0;
  int ready_mode = 0;
  int ready_pct = 100;
  int ready_until = 0;
  int beats_accepted = 0;
  bit atb_offered = 1'b0;
  bit atb_holding = 1'b0;
  longint atb_launch_ps = 0;
  longint atb_prev_ps = 0;
  logic [127:0] held_data = '0;
  logic [3:0] held_bytes = '0;
  logic [6:0] held_id = '0;
  longint atb_rise_ps = -1;
  longint atb_fall_ps = -1;
  bit atb_restart_wait = 1'b0;
  bit expect_async = 1'b1;
  bit async_offered = 1'b0;
  bit atb_judged = 1'b0;
  logic [127:0] snap_data = '0;
  logic [3:0] snap_bytes = '0;
  logic [6:0] snap_id = '0;
  logic snap_valid = 1'b0;
  logic snap_afready = 1'b0;
  longint snap_ps = -1;
  bit verbose = 1'b0;
  bit flush_req = 1'b0;
  longint flush_first_ps = -1;
  int flush_done = 0;
  real deadline_ns = 200000.0;

  kunzum_stm dut (
    .clk_fab(clk_fab_port),
    .fab_rst_n(fab_rst_n),
    .clk_clus0(clk_clus_port[0]),
    .clk_clus1(clk_clus_port[1]),
    .clk_clus2(clk_clus_port[2]),
    .clk_clus3(clk_clus_port[3]),
    .clus_rst_n0(clus_rst_n[0]),
    .clus_rst_n1(clus_rst_n[1]),
    .clus_rst_n2(clus_rst_n[2]),
    .clus_rst_n3(clus_rst_n[3]),
    .clk_apb(clk_apb_port),
    .apb_rst_n(apb_rst_n),
    .atb_clk(atb_clk),
    .axi0_awid(port[0].awid),
    .axi0_awaddr(port[0].awaddr),
    .axi0_awlen(port[0].awlen),
    .axi0_awsize(port[0].awsize),
    .axi0_awburst(port[0].awburst),
    .axi0_awvalid(port[0].awvalid),
    .axi0_awready(port[0].awready),
    .axi0_wdata(port[0].wdata),
    .axi0_wstrb(port[0].wstrb),
    .axi0_wlast(port[0].wlast),
    .axi0_wvalid(port[0].wvalid),
    .axi0_wready(port[0].wready),
    .axi0_bid(port[0].bid),
    .axi0_bresp(port[0].bresp),
    .axi0_bvalid(port[0].bvalid),
    .axi0_bready(port[0].bready),
    .axi1_awid(port[1].awid),
    .axi1_awaddr(port[1].awaddr),
    .axi1_awlen(port[1].awlen),
    .axi1_awsize(port[1].awsize),
    .axi1_awburst(port[1].awburst),
    .axi1_awvalid(port[1].awvalid),
    .axi1_awready(port[1].awready),
    .axi1_wdata(port[1].wdata),
    .axi1_wstrb(port[1].wstrb),
    .axi1_wlast(port[1].wlast),
    .axi1_wvalid(port[1].wvalid),
    .axi1_wready(port[1].wready),
    .axi1_bid(port[1].bid),
    .axi1_bresp(port[1].bresp),
    .axi1_bvalid(port[1].bvalid),
    .axi1_bready(port[1].bready),
    .axi2_awid(port[2].awid),
    .axi2_awaddr(port[2].awaddr),
    .axi2_awlen(port[2].awlen),
    .axi2_awsize(port[2].awsize),
    .axi2_awburst(port[2].awburst),
    .axi2_awvalid(port[2].awvalid),
    .axi2_awready(port[2].awready),
    .axi2_wdata(port[2].wdata),
    .axi2_wstrb(port[2].wstrb),
    .axi2_wlast(port[2].wlast),
    .axi2_wvalid(port[2].wvalid),
    .axi2_wready(port[2].wready),
    .axi2_bid(port[2].bid),
    .axi2_bresp(port[2].bresp),
    .axi2_bvalid(port[2].bvalid),
    .axi2_bready(port[2].bready),
    .axi3_awid(port[3].awid),
    .axi3_awaddr(port[3].awaddr),
    .axi3_awlen(port[3].awlen),
    .axi3_awsize(port[3].awsize),
    .axi3_awburst(port[3].awburst),
    .axi3_awvalid(port[3].awvalid),
    .axi3_awready(port[3].awready),
    .axi3_wdata(port[3].wdata),
    .axi3_wstrb(port[3].wstrb),
    .axi3_wlast(port[3].wlast),
    .axi3_wvalid(port[3].wvalid),
    .axi3_wready(port[3].wready),
    .axi3_bid(port[3].bid),
    .axi3_bresp(port[3].bresp),
    .axi3_bvalid(port[3].bvalid),
    .axi3_bready(port[3].bready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ts_value(ts_value),
    .atb_data(atb_data),
    .atb_bytes(atb_bytes),
    .atb_id(atb_id),
    .atb_valid(atb_valid),
    .atb_ready(atb_ready),
    .atb_afvalid(atb_afvalid),
    .atb_afready(atb_afready),
    .trig_out(trig_out),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks

  initial begin : fab_clock
    longint n;
    real step;
    n = 0;
    #0.01;
    forever begin
      step = 0.001 * (model.fab_edge_ps(n) - now_ps());
      #(step);
      clk_fab = 1'b1;
      clk_fab_port = !scan_capture;
      step = 0.001 * (model.fab_fall_ps(n) - now_ps());
      #(step);
      clk_fab = 1'b0;
      clk_fab_port = 1'b0;
      n++;
    end
  end

  // In scan capture the bench's own clk_clus and clk_apb follow clk_fab, with the inputs of the DUT held
  // low. Each cycle ends at the next clk_fab edge, so the normal waveform resumes after a whole low phase.
  task automatic fab_grid_high();
    longint n;
    n = model.fab_index(now_ps());
    if (model.fab_edge_ps(n) < now_ps()) n++;
    wait_until(model.fab_edge_ps(n));
  endtask

  task automatic fab_grid_low();
    wait_until(model.fab_fall_ps(model.fab_index(now_ps())));
  endtask

  task automatic fab_grid_end();
    wait_until(model.fab_edge_ps(model.fab_index(now_ps()) + 1));
  endtask

  initial begin : apb_clock
    #1.3;
    forever begin
      if (scan_capture) begin
        fab_grid_high();
        clk_apb = 1'b1;
        fab_grid_low();
        clk_apb = 1'b0;
        fab_grid_end();
      end else begin
        clk_apb = 1'b1;
        clk_apb_port = 1'b1;
        #2.5;
        clk_apb = 1'b0;
        clk_apb_port = 1'b0;
        #2.5;
      end
    end
  end

  // Before each scan_clk edge atb_clk must still show the last one. The interface holds atb_clk low
  // during a fabric reset in functional operation only, so edges in and right after one are not judged.
  initial begin : scan_clock
    forever begin
      wait (scan_clock_on);
      wait_until(model.fab_edge_ps(model.fab_index(now_ps()) + 1) + SCAN_LAG_PS);
      if (scan_clock_on) begin
        if (scan_mode && fab_rst_n && now_ps() > model.fab_release_ps + 3 * fab_period_ps && atb_clk !== 1'b0)
          fail("scan_capture", "atb_clk high before scan_clk rose");
        scan_rise_ps = now_ps();
        scan_clk = 1'b1;
        wait_until(model.fab_fall_ps(model.fab_index(now_ps())) + SCAN_LAG_PS);
        if (scan_mode && fab_rst_n && now_ps() > model.fab_release_ps + 3 * fab_period_ps && atb_clk !== 1'b1)
          fail("scan_capture", "atb_clk did not follow scan_clk high");
        scan_clk = 1'b0;
      end
    end
  end

  // AXI ports: driver, monitor and reset checks
  for (genvar k = 0; k < 4; k++) begin : port
    logic [7:0] awid = '0;
    logic [39:0] awaddr = '0;
    logic [7:0] awlen = '0;
    logic [2:0] awsize = '0;
    logic [1:0] awburst = '0;
    logic awvalid = 1'b0;
    logic awready;
    logic [63:0] wdata = '0;
    logic [7:0] wstrb = '0;
    logic wlast = 1'b0;
    logic wvalid = 1'b0;
    logic wready;
    logic [7:0] bid;
    logic [1:0] bresp;
    logic bvalid;
    logic bready = 1'b0;

    stm_request aw_next = null;
    stm_request w_cur = null;
    int aw_wait = 0;
    int w_beat = 0;
    int w_wait = 0;
    int stalled = 0;
    int ready_in_reset = 0;

    initial begin : clock
      real step;
      #0.01;
      step = 0.001 * clus_phase_ps[k];
      #(step);
      forever begin
        if (scan_capture) begin
          fab_grid_high();
          clk_clus[k] = 1'b1;
          fab_grid_low();
          clk_clus[k] = 1'b0;
          fab_grid_end();
        end else begin
          clus_rise_ps[k] = now_ps();
          clk_clus[k] = 1'b1;
          clk_clus_port[k] = 1'b1;
          step = 0.001 * (clus_period_ps[k] / 2);
          #(step);
          clk_clus[k] = 1'b0;
          clk_clus_port[k] = 1'b0;
          step = 0.001 * (clus_period_ps[k] - clus_period_ps[k] / 2);
          #(step);
        end
      end
    end

    always @(posedge clk_clus[k]) begin : drive
      longint t;
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      bit in_reset;
      t = now_ps();
      aw_hs = awvalid && awready === 1'b1;
      w_hs = wvalid && wready === 1'b1;
      b_hs = bvalid === 1'b1 && bready;
      clus_edges[k]++;
      model.clus_edge(k, t);

      // Check the outputs and feed the model
      if (axi_judged[k]) begin
        // The fabric reset reaches the port through the top's reset register stage, and the port
        // takes it on its second clk_clus edge after that. A cluster reset that falls on this very
        // edge is not yet seen by the port, so that edge is not judged.
        in_reset = !clus_rst_n[k] && t > clus_assert_ps[k];
        if ((in_reset || (!fab_rst_n && model.port_epoch[k] == model.fab_epoch && t > model.port_taken_ps[k])) &&
            (awready !== 1'b0 || wready !== 1'b0)) begin
          ready_in_reset++;
          if (ready_in_reset == 1)
            fail("axi", $sformatf("port %0d: awready %0b, wready %0b while %s is asserted", k, awready, wready,
                                  !clus_rst_n[k] ? $sformatf("clus_rst_n%0d", k) : "fab_rst_n"));
        end else if (clus_rst_n[k] && fab_rst_n && ready_in_reset > 0) begin
          progress($sformatf("port %0d: ready high on %0d clk_clus edges in reset", k, ready_in_reset));
          ready_in_reset = 0;
        end
        if (in_reset && bvalid !== 1'b0)
          fail("axi", $sformatf("port %0d: bvalid while clus_rst_n%0d is asserted", k, k));
        if (clus_rst_n[k]) begin
          model.axi_b(k, bvalid === 1'b1, bready, bid, bresp, t);
          if (aw_hs) model.axi_aw(k, awid, awaddr, awlen, awsize, awburst, t);
          if (w_hs) begin
            model.axi_w(k, wdata, wstrb, wlast, t);
            last_w_ps = t;
            w_count[k]++;
          end
        end
        if (clus_rst_n[k] && fab_rst_n && ((awvalid && !aw_hs) || (wvalid && !w_hs)) && bready_mode[k] != 2) stalled++;
        else stalled = 0;
        if (stalled == 5000) fail("axi", $sformatf("port %0d: no address or data handshake for 5000 cycles", k));
      end
      if (b_hs && outstanding[k] > 0) outstanding[k]--;
      if (awvalid && !aw_hs) aw_waits[k]++;
      if (wvalid && !w_hs) w_waits[k]++;
      if (!wvalid) w_idle[k]++;

      // Drive the next address, beat and bready
      if (!clus_rst_n[k]) begin
        awvalid <= #DRIVE 1'b0;
        wvalid <= #DRIVE 1'b0;
        bready <= #DRIVE 1'b0;
        aw_next = null;
        w_cur = null;
        req_aw[k].delete();
        req_w[k].delete();
        outstanding[k] = 0;
      end else begin
        if (aw_hs || !awvalid) begin
          if (aw_next == null) begin
            if (req_aw[k].size() == 0 && auto_kind[k] != AUTO_OFF) auto_request(k);
            if (req_aw[k].size() > 0) begin
              aw_next = req_aw[k].pop_front();
              aw_wait = aw_next.aw_delay;
            end
          end
          if (aw_next != null && aw_wait == 0) begin
            awid <= #DRIVE aw_next.id;
            awaddr <= #DRIVE aw_next.addr;
            awlen <= #DRIVE aw_next.len;
            awsize <= #DRIVE aw_next.size;
            awburst <= #DRIVE aw_next.burst;
            awvalid <= #DRIVE 1'b1;
            aw_next = null;
          end else begin
            awvalid <= #DRIVE 1'b0;
            awaddr <= #DRIVE {random32(), random32()};
            if (aw_next != null) aw_wait--;
          end
        end

        if (w_hs) begin
          w_beat++;
          if (w_beat > int'(w_cur.len)) w_cur = null;
        end
        if (w_hs || !wvalid) begin
          if (w_cur == null && req_w[k].size() > 0) begin
            w_cur = req_w[k].pop_front();
            w_beat = 0;
            w_wait = w_cur.w_delay;
          end
          if (w_cur != null && w_wait == 0 && !chance(w_cur.gap)) begin
            wdata <= #DRIVE w_cur.data[w_beat];
            wstrb <= #DRIVE w_cur.strb[w_beat];
            wlast <= #DRIVE w_cur.last[w_beat];
            wvalid <= #DRIVE 1'b1;
          end else begin
            wvalid <= #DRIVE 1'b0;
            wdata <= #DRIVE {random32(), random32()};
            if (w_cur != null && w_wait > 0) w_wait--;
          end
        end

        case (bready_mode[k])
          0: bready <= #DRIVE 1'b1;
          1: bready <= #DRIVE chance(60);
          default: bready <= #DRIVE 1'b0;
        endcase
      end
    end

    assign readies[k] = {awready, wready};

    // AXI4 samples every signal at the rising edge of clk_clus, so an output may change only at a
    // clk_clus edge of its port (scan_clk in scan mode) or as clus_rst_nK asserts
    always @(awready, wready, bvalid, bid, bresp) begin : edge_check
      longint t;
      bit at_edge;
      t = now_ps();
      at_edge = t - clus_rise_ps[k] <= EDGE_SLACK_PS
                || (scan_mode === 1'b1 && t - scan_rise_ps <= EDGE_SLACK_PS)
                || (clus_rst_n[k] === 1'b0 && t - clus_assert_ps[k] <= EDGE_SLACK_PS);
      if (axi_judged[k] && !at_edge)
        fail("axi_edge", $sformatf("port %0d: awready %b, wready %b, bvalid %b, bid 0x%02h, bresp %0d changed %0d ps after the last clk_clus%0d edge%s",
                                   k, awready, wready, bvalid, bid, bresp, t - clus_rise_ps[k], k,
                                   fab_rst_n ? "" : $sformatf(", %0d ps into fab_rst_n", t - model.fab_assert_ps)));
    end
  end

  // Automatic traffic for one port

  function automatic logic [39:0] address(int channel, int ptype, int lane);
    logic [39:0] a;
    a = {random32(), random32()};
    a[23:8] = 16'(channel);
    a[4:3] = 2'(ptype);
    a[2] = lane[0];
    a[1:0] = 2'b00;
    return a;
  endfunction

  function automatic stm_request make_write(int id, int channel, int ptype, int size, int lane);
    stm_request r;
    r = new();
    r.id = 8'(id);
    r.size = 3'(size);
    r.burst = 2'd1;
    r.len = 8'd0;
    r.addr = address(channel, ptype, size == 3 ? 0 : lane);
    r.fill();
    return r;
  endfunction

  function automatic stm_request make_burst(int id, logic [39:0] addr, int size, int burst, int len);
    stm_request r;
    r = new();
    r.id = 8'(id);
    r.size = 3'(size);
    r.burst = 2'(burst);
    r.len = 8'(len);
    r.addr = addr;
    r.fill();
    return r;
  endfunction

  function automatic void push(int k, stm_request r);
    req_aw[k].push_back(r);
    req_w[k].push_back(r);
    outstanding[k]++;
  endfunction

  // Channel c (0 to 2) of local master id on port k
  function automatic int channel_of(int k, int id, int c);
    return 16'h1000 + 64 * k + 4 * id + c;
  endfunction

  // Flags carry no data, so flags and bursts in random traffic get channels of their own, which keeps
  // every write of a master distinct for the matching across overflows and resets
  int own_channel = 0;

  function automatic int fresh_channel();
    own_channel++;
    return 16'h8000 + own_channel % 16'h7FFF;
  endfunction

  function automatic void auto_request(int k);
    stm_request r;
    int id;
    int size;
    int ptype;
    logic [39:0] a;
    id = auto_next[k] % 4 + 4 * (k % 2);
    auto_next[k]++;
    case (auto_kind[k])
      AUTO_WORKLOAD: begin
        r = make_write({4'(pick(0, 15)), 4'(id)}, channel_of(k, id, 0), PLAIN, 2, pick(0, 1));
      end
      // One of four masters from auto_base, changing channel on every write
      AUTO_SPLIT: begin
        id = auto_base + pick(0, 3);
        r = make_write({4'(pick(0, 15)), 4'(id)}, channel_of(k, id, split_writes[k][id] % 2), STAMPED, 3, 0);
        split_writes[k][id]++;
      end
      AUTO_STAMPED: begin
        ptype = chance(70) ? STAMPED : pick(0, 3);
        r = make_write({4'(pick(0, 15)), 4'(id)}, ptype == FLAG ? fresh_channel() : channel_of(k, id, pick(0, 2)),
                       ptype, chance(80) ? 3 : 2, pick(0, 1));
      end
      default: begin
        size = chance(50) ? 3 : 2;
        ptype = pick(0, 3);
        if (chance(80)) begin
          r = make_write({4'(pick(0, 15)), 4'(id)}, ptype == FLAG ? fresh_channel() : channel_of(k, id, pick(0, 2)),
                         ptype, size, pick(0, 1));
        end else begin
          // Keep at most one flag beat in a burst
          a = address(fresh_channel(), 0, 0);
          case (pick(0, 4))
            0: r = make_burst({4'(pick(0, 15)), 4'(id)}, a, 3, 1, pick(1, 3));
            1: r = make_burst({4'(pick(0, 15)), 4'(id)}, a, 2, 1, pick(1, 5));
            2: begin
              a[4:3] = 2'(pick(0, 2));
              a[2] = size == 2 ? 1'(pick(0, 1)) : 1'b0;
              r = make_burst({4'(pick(0, 15)), 4'(id)}, a, size, 0, pick(1, 3));
            end
            3: begin
              a[4:3] = 2'(pick(0, 3));
              r = make_burst({4'(pick(0, 15)), 4'(id)}, a, 3, 2, 3);
            end
            default: begin
              a[3:2] = 2'(pick(0, 3));
              r = make_burst({4'(pick(0, 15)), 4'(id)}, a, 2, 2, 3);
            end
          endcase
          if (r.size == 2 && chance(50)) r.loose_strobes();
        end
        if (auto_kind[k] == AUTO_RANDOM && chance(6)) spoil(r);
        r.gap = auto_gap[k];
        if (chance(10)) r.aw_delay = pick(1, 4);
      end
    endcase
    push(k, r);
  endfunction

  // Break one rule of the error table
  function automatic void spoil(stm_request r);
    int beat;
    logic [39:0] a;
    beat = pick(0, int'(r.len));
    case (pick(0, 5))
      0: r.size = chance(50) ? 3'd1 : 3'd4;
      1: r.burst = 2'd3;
      2: r.addr[1] = 1'b1;
      3: begin
        a = beat_address(r.addr, int'(r.len), int'(r.size), int'(r.burst), beat);
        if (a[4:3] != 2'(FLAG)) r.strb[beat] = 8'h00;
      end
      4: r.last[beat] = !r.last[beat];
      default: begin
        r.burst = 2'd2;
        r.len = 8'd2;
        r.fill();
      end
    endcase
  endfunction

  // clk_fab edge: timestamp, triggers and the outputs during fabric reset
  always @(posedge clk_fab) begin : fabric
    longint t;
    t = now_ps();
    fab_cycle++;

    // Take the ATB outputs before the clk_atb flops behind atb_clk update
    snap_data = atb_data;
    snap_bytes = atb_bytes;
    snap_id = atb_id;
    snap_valid = atb_valid;
    snap_afready = atb_afready;
    snap_ps = t;

    if (fab_cycle == 0 && model.fab_index(t) != 0) fail("bench", "clk_fab edges do not follow the time base");
    model.ts_at.push_back(ts_value);
    if (ts_jump != 0) begin
      ts_value <= #DRIVE ts_value + ts_jump;
      ts_jump = 0;
    end else if (!ts_hold) begin
      ts_value <= #DRIVE ts_value + ts_step;
    end
    if (atb_valid === 1'b1) atb_idle = 0;
    else atb_idle++;

    if (trig_judged && fab_rst_n && t > model.fab_release_ps + 12 * fab_period_ps)
      model.trig_sample(fab_cycle, trig_out, trig_exact);

    // The interface names no delay for trig_out after fab_rst_n asserts. The bench allows the reset
    // synchronizer and one distribution register, 2 clk_fab edges. No write can match again in the
    // first cycles after the release.
    if (fab_judged && t > model.fab_assert_ps + 2 * fab_period_ps + 2
        && (!fab_rst_n || t <= model.fab_release_ps + 4 * fab_period_ps) && trig_out !== 4'd0)
      fail("trigger", $sformatf("trig_out 0x%0h %s", trig_out,
                                !fab_rst_n ? "more than 2 cycles into fab_rst_n" : "right after the fab_rst_n release"));

    if (fab_judged) begin
      if (!fab_rst_n && t > model.fab_assert_ps + 3 * fab_period_ps + 2
          && (atb_clk !== 1'b0 || atb_judged && (atb_valid !== 1'b0 || atb_afready !== 1'b0)))
        fail("atb", $sformatf("atb_clk %0b, atb_valid %0b, atb_afready %0b more than 3 cycles into fab_rst_n",
                              atb_clk, atb_valid, atb_afready));
      if (fab_rst_n && atb_restart_wait) begin
        if (atb_valid !== 1'b0 || atb_afready !== 1'b0)
          fail("atb", "atb_valid or atb_afready high before atb_clk restarted");
        if (t > model.fab_release_ps + 40 * fab_period_ps) begin
          fail("atb", "atb_clk did not restart within 40 cycles of the fab_rst_n release");
          atb_restart_wait = 0;
        end
      end
      if (fab_rst_n && expect_async && !async_offered && t > model.fab_release_ps + 200 * fab_period_ps) begin
        fail("atb", "no beat within 200 cycles of the fab_rst_n release");
        async_offered = 1;
      end
    end
  end

  // atb_clk waveform
  always @(atb_clk) begin : atb_wave
    longint t;
    t = now_ps();
    if (scan_capture) begin
      if (atb_clk === 1'b1 && fab_rst_n) atb_restart_wait = 0;
      atb_rise_ps = -1;
      atb_fall_ps = -1;
    end else if (fab_judged) begin
      if (atb_clk === 1'b1) begin
        if (atb_fall_ps >= 0 && t - atb_fall_ps < fab_period_ps - 2)
          fail("atb", $sformatf("atb_clk low for %0d ps", t - atb_fall_ps));
        if (model.fab_edge_ps(model.fab_index(t)) != t) fail("atb", "atb_clk rises away from a clk_fab rising edge");
        if (!fab_rst_n && t > model.fab_assert_ps + 2 * fab_period_ps + 1)
          fail("atb", "atb_clk rises more than 2 clk_fab cycles after fab_rst_n was asserted");
        atb_rise_ps = t;
        if (fab_rst_n) atb_restart_wait = 0;
      end else begin
        if (atb_rise_ps >= 0 && (t - atb_rise_ps > fab_period_ps + 2 || t - atb_rise_ps < fab_period_ps - 2))
          fail("atb", $sformatf("atb_clk high for %0d ps", t - atb_rise_ps));
        atb_fall_ps = t;
      end
    end
  end

  // ATB sink
  always @(posedge atb_clk) begin : sink
    longint t;
    longint stream_before;
    cfg_t c0;
    cfg_t c1;
    t = now_ps();
    stream_before = model.nib_total;
    // Skip this check before the first fabric reset, because the divider powers up at random and
    // can raise atb_clk at time 0
    if (model.fab_epoch > 0 && snap_ps != t - (scan_mode ? SCAN_LAG_PS : 0)) fail("atb", "atb_clk rose with no clk_fab edge");
    // Forget a beat that a fabric reset took away while atb_clk stood still
    if (t - atb_prev_ps > 2 * fab_period_ps + 2) begin
      atb_holding = 0;
      atb_offered = 0;
    end
    // The clk_atb reset acts on the first edge after power-up, so that edge is not judged
    if (fab_judged && fab_rst_n && !atb_judged) begin
      atb_judged = 1;
    end else if (atb_judged) begin
      if (atb_holding) begin
        if (snap_valid !== 1'b1) fail("atb", "atb_valid fell before atb_ready");
        else if (snap_data !== held_data || snap_bytes !== held_bytes || snap_id !== held_id)
          fail("atb", "the beat changed before atb_ready");
      end
      if (snap_valid === 1'b1) begin
        if (!atb_offered) begin
          atb_offered = 1;
          atb_launch_ps = atb_prev_ps;
          async_offered = 1;
          if (model.cfg_at(atb_launch_ps - 16 * fab_period_ps, c0) && model.cfg_at(atb_launch_ps, c1)
              && c0.traceid == c1.traceid && snap_id !== c1.traceid)
            fail("atb", $sformatf("atb_id 0x%02h, TRACEID is 0x%02h", snap_id, c1.traceid));
        end
        if (atb_ready) begin
          if (expect_async && fab_rst_n) begin
            if (snap_data[87:0] !== {4'h0, {21{4'hF}}} || snap_bytes < 4'd10)
              fail("atb", $sformatf("first beat after fab_rst_n is not ASYNC: %0d bytes, 0x%032h", snap_bytes + 1, snap_data));
            // No write precedes the ASYNC after power-up, so it is a beat of its own
            if (model.fab_epoch == 1 && snap_bytes != 4'd10)
              fail("atb", $sformatf("ASYNC after power-up in a beat of %0d bytes, 11 are due", snap_bytes + 1));
            expect_async = 0;
          end
          if (verbose) progress($sformatf("beat %0d: %0d bytes 0x%032h id 0x%02h", beats_accepted, snap_bytes + 1, snap_data, snap_id));
          model.push_beat(snap_data, snap_bytes, atb_launch_ps, t);
          beats_accepted++;
          atb_offered = 0;
          atb_holding = 0;
        end else begin
          atb_holding = 1;
          held_data = snap_data;
          held_bytes = snap_bytes;
          held_id = snap_id;
        end
      end else begin
        atb_offered = 0;
        atb_holding = 0;
      end

      // Flush handshake
      if (atb_afvalid && flush_first_ps < 0) flush_first_ps = t;
      if (snap_afready !== 1'b0) begin
        if (!atb_afvalid) fail("atb", "atb_afready high with no flush request, or for more than one clk_atb cycle");
        else begin
          if (t == flush_first_ps) fail("atb", "atb_afready in the cycle that first sampled atb_afvalid");
          // A beat taken at the edge that samples atb_afready high was sent after the acknowledge
          model.flush_ack(flush_first_ps, stream_before);
          flush_done++;
          flush_first_ps = -1;
          flush_req = 0;
          atb_afvalid <= #DRIVE 1'b0;
        end
      end else if (flush_req && !atb_afvalid) begin
        atb_afvalid <= #DRIVE 1'b1;
      end
      if (atb_afvalid && flush_first_ps >= 0 && t - flush_first_ps > 40000 * fab_period_ps) begin
        fail("atb", "no atb_afready 40000 cycles after atb_afvalid");
        flush_first_ps = t;
      end
    end

    case (ready_mode)
      0: atb_ready <= #DRIVE 1'b1;
      1: atb_ready <= #DRIVE chance(ready_pct);
      2: atb_ready <= #DRIVE 1'b0;
      default: atb_ready <= #DRIVE beats_accepted < ready_until;
    endcase
    atb_prev_ps = t;
  end

  // APB reset check
  always @(posedge clk_apb) begin : apb_monitor
    apb_edges++;
    if (apb_judged && !apb_rst_n && apb_pready !== 1'b0) fail("apb", "apb_pready high while apb_rst_n is asserted");
  end

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        $display("ERROR at %0.3f ns, watchdog: test %s did not finish", $realtime, test);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Waits

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic apb_wait(int cycles);
    repeat (cycles) @(posedge clk_apb);
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] != 0) begin
      @(posedge clk_fab);
      waited++;
      if (waited == 100000) begin
        fail("axi", $sformatf("bursts still without responses: %0d %0d %0d %0d",
                              outstanding[0], outstanding[1], outstanding[2], outstanding[3]));
        break;
      end
    end
  endtask

  // Wait until no beat has been offered and no beat taken for a while
  task automatic wait_quiet(int cycles = 48);
    int waited;
    wait_axi_idle();
    waited = 0;
    while (atb_idle < cycles || now_ps() - last_w_ps < cycles * fab_period_ps) begin
      @(posedge clk_fab);
      waited++;
      if (waited == 100000) begin
        fail("atb", "the stream did not go idle");
        break;
      end
    end
  endtask

  task automatic flush_and_wait();
    int previous;
    int waited;
    previous = flush_done;
    flush_req = 1;
    waited = 0;
    while (flush_done == previous) begin
      @(posedge clk_fab);
      waited++;
      if (waited == 60000) begin
        fail("atb", "flush not acknowledged");
        flush_req = 0;
        break;
      end
    end
  endtask

  // Every write made since entry number `from` must have been traced
  task automatic check_delivered(int from, string check);
    stm_entry e;
    for (int i = from; i < model.entries.size(); i++) begin
      e = model.entries[i];
      if (e.state != DELIVERED)
        fail(check, $sformatf("master %0d: %s written at %0.3f ns after the stream went quiet was not traced",
                              e.master, e.text(), real'(e.t_w) / 1000.0));
    end
  endtask

  // Every write from entry number `from` up to `to` of the given masters that no reset could discard must
  // have been traced, and at least one must be there to judge
  task automatic check_resumed(int from, string check, logic [63:0] masters = '1, int to = -1);
    stm_entry e;
    int count;
    count = 0;
    if (to < 0) to = model.entries.size();
    for (int i = from; i < to; i++) begin
      e = model.entries[i];
      if (e.droppable || e.epoch < model.fab_epoch || !masters[e.master]) continue;
      count++;
      if (e.state != DELIVERED)
        fail(check, $sformatf("master %0d: %s written at %0.3f ns was not traced", e.master, e.text(),
                              real'(e.t_w) / 1000.0));
    end
    if (count == 0) fail(check, "no write to judge");
    else progress($sformatf("%s: %0d writes traced", check, count));
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < 4; k++) auto_kind[k] = AUTO_OFF;
  endtask

  // Wait for the W handshake of the next beat on port k and return its time
  task automatic wait_beat(int k, output longint t);
    int previous;
    previous = w_count[k];
    wait (w_count[k] != previous);
    t = last_w_ps;
  endtask

  task automatic delay_ps(longint length);
    real step;
    step = 0.001 * length;
    if (length > 0) #(step);
  endtask

  task automatic wait_until(longint t);
    delay_ps(t - now_ps());
  endtask

  // APB

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int waits;
    longint t_access;
    apb_psel <= #DRIVE 1'b1;
    apb_penable <= #DRIVE 1'b0;
    apb_pwrite <= #DRIVE write;
    apb_paddr <= #DRIVE addr;
    apb_pwdata <= #DRIVE write ? wdata : random32();
    @(posedge clk_apb);
    apb_penable <= #DRIVE 1'b1;
    t_access = now_ps();
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits == 64) begin
        fail("apb", $sformatf("no apb_pready 64 cycles into an access of 0x%03h", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel <= #DRIVE 1'b0;
    apb_penable <= #DRIVE 1'b0;
    model.apb_done(write, addr, wdata, rdata, err, waits, t_access, now_ps());
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, 32'd0, data, err);
  endtask

  task automatic apb_check(logic [11:0] addr);
    logic [31:0] data;
    apb_read(addr, data);
  endtask

  task automatic read_all();
    apb_check(CTRL);
    apb_check(STATUS);
    apb_check(TRACEID);
    apb_check(MASTER_EN0);
    apb_check(MASTER_EN1);
    for (int t = 0; t < 4; t++) apb_check(TRIG0 + 12'(4 * t));
    apb_check(TRIG_EN);
    apb_check(ID);
  endtask

  // Wait until a configuration write has taken effect on clk_fab
  task automatic settle();
    apb_wait(14);
  endtask

  task automatic configure(bit enable, logic [63:0] masters);
    apb_write(TRACEID, 32'(pick(2, 127)));
    apb_write(MASTER_EN0, masters[31:0]);
    apb_write(MASTER_EN1, masters[63:32]);
    apb_write(CTRL, {31'd0, enable});
    settle();
  endtask

  // Resets

  // Drive fab_rst_n and restart the ATB checks
  task automatic set_fab_reset(bit asserted);
    fab_rst_n = !asserted;
    model.fab_reset(asserted, now_ps());
    if (asserted) begin
      expect_async = 1;
      async_offered = 0;
      atb_restart_wait = 1;
      atb_offered = 0;
      atb_holding = 0;
    end
  endtask

  // Drive clus_rst_nK
  task automatic set_clus_reset(int k, bit asserted);
    if (asserted) clus_assert_ps[k] = now_ps();
    clus_rst_n[k] = !asserted;
    if (asserted) begin
      model.clus_reset(k, now_ps());
    end else begin
      model.clus_release(k);
    end
  endtask

  // Drive apb_rst_n
  task automatic set_apb_reset(bit asserted);
    apb_rst_n = !asserted;
    model.apb_reset(asserted, now_ps());
  endtask

  task automatic fab_reset_pulse(longint length_ps);
    progress($sformatf("fab_rst_n asserted for %0d ps", length_ps));
    set_fab_reset(1);
    delay_ps(length_ps);
    set_fab_reset(0);
  endtask

  task automatic clus_reset_pulse(int k, longint length_ps);
    progress($sformatf("clus_rst_n%0d asserted for %0d ps", k, length_ps));
    set_clus_reset(k, 1);
    delay_ps(length_ps);
    set_clus_reset(k, 0);
  endtask

  task automatic apb_reset_pulse(longint length_ps);
    progress($sformatf("apb_rst_n asserted for %0d ps", length_ps));
    set_apb_reset(1);
    delay_ps(length_ps);
    set_apb_reset(0);
  endtask

  // Overlapping resets, each in a process of its own
  int pulses = 0;

  task automatic fab_reset_later(longint delay, longint length_ps);
    pulses++;
    fork
      begin
        delay_ps(delay);
        fab_reset_pulse(length_ps);
        pulses--;
      end
    join_none
  endtask

  task automatic clus_reset_later(int k, longint delay, longint length_ps);
    pulses++;
    fork
      begin
        delay_ps(delay);
        clus_reset_pulse(k, length_ps);
        pulses--;
      end
    join_none
  endtask

  task automatic apb_reset_later(longint delay, longint length_ps);
    pulses++;
    fork
      begin
        delay_ps(delay);
        apb_reset_pulse(length_ps);
        pulses--;
      end
    join_none
  endtask

  task automatic wait_pulses();
    wait (pulses == 0);
  endtask

  // Minimum lengths from the reset table
  function automatic longint fab_min_ps();
    return 16 * model.fab_period_fs / 1000 + 1;
  endfunction

  function automatic longint clus_min_ps(int k);
    longint a;
    longint b;
    a = 4 * clus_period_ps[k];
    b = 4 * model.fab_period_fs / 1000 + 1;
    return a > b ? a : b;
  endfunction

  function automatic longint apb_min_ps();
    return 4 * model.apb_period_ps;
  endfunction

  // Step off the clock edges by a random part of a nanosecond
  task automatic off_edge();
    delay_ps(pick(50, 880));
  endtask

  task automatic wait_async();
    int waited;
    waited = 0;
    while (model.asyncs < model.fab_epoch && waited < 2000) begin
      @(posedge clk_fab);
      waited++;
    end
    if (model.asyncs < model.fab_epoch) fail("atb", "no ASYNC after fab_rst_n");
  endtask

  // Measure the trigger latency on one write, then check triggers from there on
  task automatic calibrate_trigger();
    longint t;
    longint exit_edge;
    longint s;
    int latency;
    trig_judged = 0;
    apb_write(TRIG0, 32'h0000_0000);
    apb_write(TRIG_EN, 32'h1);
    settle();
    push(0, make_write(0, 16'h0040, PLAIN, 2, 0));
    wait_beat(0, t);
    exit_edge = model.fab_index(t) + 3;
    latency = -1;
    for (int i = 0; i < 40 && latency < 0; i++) begin
      @(posedge clk_fab);
      if (trig_out[0] === 1'b1) begin
        s = model.fab_index(now_ps());
        latency = int'(s - 1 - exit_edge);
        @(posedge clk_fab);
        if (trig_out[0] !== 1'b0) fail("trigger", "trig_out[0] high for more than one cycle for one write");
      end
    end
    if (latency < 0) fail("trigger", "no trig_out[0] pulse for a matching write");
    else if (latency > TRIGGER_LATENCY_LIMIT || latency < 1)
      fail("trigger", $sformatf("trigger latency %0d cycles, limit %0d", latency, TRIGGER_LATENCY_LIMIT));
    progress($sformatf("trigger latency %0d clk_fab cycles from the FIFO exit", latency));
    wait_quiet();
    model.trig_latency = latency < 0 ? 4 : latency;
    model.trig_clear();
    trig_judged = 1;
  endtask

  // Start and end of every run

  task automatic start_run();
    longint unsigned seed;
    real period_ns;
    int release_order;
    period_ns = 0.9375;
    void'($value$plusargs("test=%s", test));
    verbose = $test$plusargs("verbose");
    model.verbose = verbose;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    for (int i = 0; i < test.len(); i++) seed = seed * 31 + longint'(test[i]);
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    model.fab_period_fs = longint'(period_ns * 1.0e6);
    fab_period_ps = model.fab_period_fs / 1000;
    for (int k = 0; k < 4; k++) clus_phase_ps[k] = pick(0, 999);
    ts_value = {8'h00, 32'(random32() >> 4)};
    progress($sformatf("test %s, seed %0d, clk_fab %0.4f ns", test, seed, period_ns));

    // Let the clocks run for a few fabric cycles before the first reset, as after power-up. The
    // flops start at random in gate-level simulation, and clk_atb stops while the fabric reset
    // holds the divider clear: in a two-state simulation the clk_atb reset synchronizer is then
    // cleared only by a falling edge of its asynchronous input, which these cycles provide. No
    // output is judged before the reset.
    delay_ps(12 * fab_period_ps);

    // Assert every reset, hold each past its minimum length, and release the fabric or the clusters first.
    // The reset runs may release the APB side first instead, which then waits for the clk_fab domain. The
    // other runs keep their order, so that their figures stay comparable with earlier runs.
    #0.2;
    fab_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    for (int k = 0; k < 4; k++) begin
      clus_assert_ps[k] = now_ps();
      clus_rst_n[k] = 1'b0;
    end
    model.fab_reset(1, now_ps());
    model.apb_reset(1, now_ps());
    #30.0;
    fab_judged = 1;
    apb_judged = 1;
    for (int k = 0; k < 4; k++) axi_judged[k] = 1;
    release_order = pick(0, 2);
    if (release_order == 2 && test.substr(0, 5) != "reset_") release_order = 1;
    delay_ps(pick(100, 2000));
    if (release_order == 2) begin
      apb_rst_n = 1'b1;
      model.apb_reset(0, now_ps());
    end
    if (release_order == 0) begin
      fab_rst_n = 1'b1;
      model.fab_reset(0, now_ps());
    end
    for (int k = 0; k < 4; k++) begin
      delay_ps(pick(0, 1500));
      clus_rst_n[k] = 1'b1;
    end
    if (release_order != 0) begin
      fab_rst_n = 1'b1;
      model.fab_reset(0, now_ps());
    end
    delay_ps(pick(0, 3000));
    if (release_order != 2) begin
      apb_rst_n = 1'b1;
      model.apb_reset(0, now_ps());
    end
    ready_mode = 0;
    wait_async();
    trig_judged = 1;
    case (release_order)
      0: progress("reset done, fab_rst_n released first, ASYNC received");
      1: progress("reset done, clus_rst_n released first, ASYNC received");
      default: progress("reset done, apb_rst_n released first, ASYNC received");
    endcase
  endtask

  task automatic finish_run();
    progress("draining");
    stop_traffic();
    for (int k = 0; k < 4; k++) bready_mode[k] = 0;
    ready_mode = 0;
    wait_quiet();
    flush_and_wait();
    wait_quiet();
    model.finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Tests

  // Every packet type in both lanes and in 64 bits, channel and timestamp compression, FIXED, INCR and WRAP
  // bursts, every SLVERR condition, response order, the four held responses and the beats of a fifth burst,
  // disabled masters and CTRL.ENABLE, the resync of a timestamped 64-bit write with a channel change (R1), and the round-robin
  // order of the top's arbiter
  task automatic test_directed();
    stm_request r;
    logic [39:0] a;
    int id;
    logic [39:0] base;
    int previous;
    longint beat_ps [8];
    configure(1, '1);

    progress("directed: packet types, lanes and channel compression");
    for (int k = 0; k < 4; k++) begin
      id = pick(0, 15);
      for (int ptype = 0; ptype < 4; ptype++) begin
        for (int form = 0; form < 3; form++) begin
          push(k, make_write({4'(pick(0, 15)), 4'(id)}, form == 2 ? 16'h2000 + 16'(ptype) : 16'h2000,
                             ptype, form == 2 ? 3 : 2, form));
          fab_wait(pick(0, 12));
        end
      end
      r = make_write(id, 16'h2001, PLAIN, 3, 0);
      r.data[0] = '1;
      push(k, r);
      push(k, make_write(id, 16'h2001, MARKED, 2, 0));
      push(k, make_write(id, 16'h2001, MARKED, 3, 0));
    end
    wait_quiet();

    // Step one nibble higher each time, from a base with no nibble at F
    progress("directed: timestamps differing in 1 to 10 nibbles");
    ts_hold = 1;
    fab_wait(2);
    base = 40'h01_1111_1111;
    if (ts_value >= base) base = ts_value + 40'h01_1111_1111;
    ts_jump = base - ts_value;
    fab_wait(2);
    for (int n = 0; n <= 10; n++) begin
      push(1, make_write(3, 16'h2100, n % 3 == 2 ? FLAG : STAMPED, n % 2 ? 3 : 2, 0));
      wait_quiet(24);
      if (n < 10) ts_jump = 40'd1 << (4 * n);
      fab_wait(2);
    end
    push(1, make_write(3, 16'h2100, STAMPED, 3, 0));
    wait_quiet(24);
    ts_hold = 0;
    model.decode(1);
    for (int n = 1; n <= 10; n++)
      if (model.ts_count_seen[n] == 0) fail("directed", $sformatf("no timestamp sent with %0d nibbles", n));

    progress("directed: FIXED, INCR and WRAP bursts");
    for (int ptype = 0; ptype < 4; ptype++) begin
      push(0, make_burst(1, address(16'h2200 + 16'(ptype), ptype, 1), 2, 0, 3));
      push(1, make_burst(2, address(16'h2210 + 16'(ptype), ptype, 0), 3, 0, 3));
    end
    a = address(16'h2300, 0, 0);
    a[11:0] = 12'h300;
    push(2, make_burst(5, a, 2, 1, 7));
    a = address(16'h2310, 0, 0);
    a[11:0] = 12'h3E0;
    push(3, make_burst(6, a, 3, 1, 7));
    a = address(16'h2320, 0, 0);
    a[7:0] = 8'h04;
    push(0, make_burst(7, a, 2, 2, 1));
    a[7:0] = 8'h10;
    push(1, make_burst(7, a, 3, 2, 3));
    a[7:0] = 8'h0C;
    push(2, make_burst(7, a, 2, 2, 7));
    a[7:0] = 8'h48;
    push(3, make_burst(7, a, 3, 2, 15));
    wait_quiet();
    a = address(16'h2400, 0, 0);
    a[11:0] = 12'h000;
    r = make_burst(9, a, 2, 1, 255);
    r.gap = 20;
    push(2, r);
    r = make_burst(10, address(16'h2410, FLAG, 0), 3, 0, 15);
    push(3, r);
    r = make_write(11, 16'h2420, MARKED, 2, 1);
    r.aw_delay = 6;
    push(0, r);
    r = make_burst(11, address(16'h2421, STAMPED, 0), 2, 0, 2);
    r.aw_delay = 3;
    r.loose_strobes();
    push(0, r);
    wait_quiet();

    progress("directed: SLVERR conditions and response order");
    for (int k = 0; k < 4; k++) bready_mode[k] = 1;
    r = make_write(12, 16'h2500, PLAIN, 2, 0);
    r.size = 3'd0;
    push(0, r);
    push(0, make_write(12, 16'h2501, PLAIN, 2, 0));
    r = make_write(12, 16'h2500, PLAIN, 2, 0);
    r.size = 3'd1;
    push(0, r);
    r = make_write(12, 16'h2500, PLAIN, 2, 0);
    r.size = 3'd4;
    push(0, r);
    r = make_write(12, 16'h2500, PLAIN, 2, 0);
    r.size = 3'd7;
    push(0, r);
    push(0, make_write(12, 16'h2502, MARKED, 3, 0));
    r = make_write(13, 16'h2510, PLAIN, 2, 0);
    r.burst = 2'd3;
    push(1, r);
    for (int len = 0; len < 5; len++) begin
      if (len == 1 || len == 3) continue;
      r = make_burst(13, address(16'h2511, PLAIN, 0), 2, 2, len == 4 ? 8 : len);
      push(1, r);
    end
    push(1, make_write(13, 16'h2512, STAMPED, 2, 1));
    r = make_write(14, 16'h2520, PLAIN, 2, 0);
    r.addr[1] = 1'b1;
    push(2, r);
    r = make_write(14, 16'h2520, PLAIN, 2, 0);
    r.addr[0] = 1'b1;
    push(2, r);
    r = make_write(14, 16'h2520, PLAIN, 3, 0);
    r.addr[2] = 1'b1;
    push(2, r);
    push(2, make_write(14, 16'h2521, FLAG, 2, 0));
    a = address(16'h2530, PLAIN, 1);
    a[7:0] = 8'h04;
    r = make_burst(15, a, 2, 1, 3);
    r.strb[2] = 8'hDF;
    push(3, r);
    r = make_write(15, 16'h2531, PLAIN, 3, 0);
    r.strb[0] = 8'hFE;
    push(3, r);
    r = make_burst(15, address(16'h2532, MARKED, 0), 3, 0, 3);
    r.last[1] = 1'b1;
    push(3, r);
    r = make_burst(15, address(16'h2533, PLAIN, 0), 2, 0, 2);
    r.last[2] = 1'b0;
    push(3, r);
    r = make_write(15, 16'h2534, PLAIN, 2, 0);
    r.last[0] = 1'b0;
    push(3, r);
    push(3, make_write(15, 16'h2535, STAMPED, 3, 0));
    for (int i = 0; i < 16; i++) begin
      r = make_burst({4'(pick(0, 15)), 4'(pick(0, 15))}, address(16'h2540 + 16'(i % 3), pick(0, 3), 0), 3, 0, pick(0, 3));
      push(0, r);
    end
    wait_quiet();
    for (int k = 0; k < 4; k++) bready_mode[k] = 0;

    progress("directed: four responses held while bready is low");
    bready_mode[3] = 2;
    for (int i = 0; i < 6; i++) push(3, make_write(8'h30 + 8'(i), 16'h2600, PLAIN, 2, 0));
    fab_wait(120);
    if (model.held(3) < 4) fail("axi", $sformatf("port 3 holds %0d responses with bready low, four are allowed", model.held(3)));
    bready_mode[3] = 0;
    wait_quiet();

    // The fifth burst cannot end while four responses wait, but its other beats are taken one in each
    // clk_clus cycle, straight after the fourth burst's last beat
    progress("directed: a fifth burst flows up to its last beat while four responses wait");
    for (int k = 0; k < 4; k++) begin
      bready_mode[k] = 2;
      previous = w_count[k];
      for (int i = 0; i < 3; i++) push(k, make_write(8'h50 + 8'(i), 16'h2620 + 16'(k), PLAIN, 2, 0));
      push(k, make_burst(8'h53, address(16'h2624 + 16'(k), PLAIN, 0), 2, 0, 1));
      push(k, make_burst(8'h54, address(16'h2628 + 16'(k), MARKED, 1), 2, 0, 3));
      for (int b = 0; b < 8; b++) wait_beat(k, beat_ps[b]);
      if (beat_ps[7] - beat_ps[4] != 3 * clus_period_ps[k])
        fail("axi", $sformatf("port %0d: beats 1 to 3 of a fifth burst took %0d ps after the fourth burst ended, 3 clk_clus cycles are due",
                              k, beat_ps[7] - beat_ps[4]));
      fab_wait(40);
      if (w_count[k] - previous != 8)
        fail("axi", $sformatf("port %0d took %0d beats while four responses waited, 8 are due", k, w_count[k] - previous));
      bready_mode[k] = 0;
      wait_quiet(24);
    end

    progress("directed: disabled masters and CTRL.ENABLE");
    apb_write(MASTER_EN0, ~(32'd1 << 2));
    apb_write(MASTER_EN1, ~(32'd1 << 8));
    settle();
    push(0, make_write(2, 16'h2700, PLAIN, 2, 0));
    push(0, make_write(3, 16'h2701, PLAIN, 2, 0));
    push(2, make_write(8, 16'h2702, STAMPED, 3, 0));
    push(2, make_write(9, 16'h2703, MARKED, 2, 1));
    push(0, make_write(2, 16'h2704, FLAG, 2, 0));
    wait_quiet();
    apb_write(CTRL, 32'd0);
    settle();
    for (int k = 0; k < 4; k++) push(k, make_write(4, 16'h2710, PLAIN, 2, 0));
    wait_quiet();
    apb_write(CTRL, 32'd1);
    apb_write(MASTER_EN0, '1);
    apb_write(MASTER_EN1, '1);
    settle();
    for (int k = 0; k < 4; k++) push(k, make_write(4, 16'h2711, PLAIN, 2, 0));
    wait_quiet();

    // R1 needs the master's FIFO to overflow first, so that the write is the first after a resync
    progress("directed: resync on a timestamped 64-bit write with a channel change (R1)");
    ready_mode = 2;
    for (int i = 0; i < 48; i++) push(1, make_write(5, 16'h2800 + 16'(i % 2), STAMPED, 3, 0));
    wait_axi_idle();
    fab_wait(100);
    ready_mode = 0;
    wait_quiet();
    for (int i = 0; i < 4; i++) push(1, make_write(5, 16'h2802 + 16'(i % 2), STAMPED, 3, 0));
    wait_quiet();
    model.decode(1);
    if (model.ovf_by_master[21] == 0) fail("directed", "master 21 did not overflow");
    if (model.after_ovf_type[STAMPED] == 0) fail("directed", "no timestamped write came first after an OVF");

    // Each D64 on an unchanged channel fills a word of its own, so two writes of one master in a row
    // are two grants in a row. The first writes may have been granted before atb_ready fell, and
    // the last one of a master leaves its partition late, so neither is judged.
    progress("directed: round robin between two masters with words waiting");
    for (int low = 0; low < 63; low++) begin
      ready_mode = 2;
      model.order.delete();
      model.keep_order = 1;
      for (int i = 0; i < 14; i++) begin
        push(low / 16, make_write(low % 16, 16'h2900 + 16'(low), PLAIN, 3, 0));
        push((low + 1) / 16, make_write((low + 1) % 16, 16'h2900 + 16'(low + 1), PLAIN, 3, 0));
      end
      wait_axi_idle();
      fab_wait(40);
      ready_mode = 0;
      wait_quiet(24);
      model.decode(1);
      model.keep_order = 0;
      check_round_robin(low, low + 1, 12);
    end
  endtask

  task automatic check_round_robin(int first, int second, int skip);
    int later;
    int other;
    for (int p = skip; p + 1 < model.order.size(); p++) begin
      if (model.order[p] != model.order[p + 1]) continue;
      other = model.order[p] == first ? second : first;
      later = 0;
      for (int q = p + 2; q < model.order.size(); q++) if (model.order[q] == other) later++;
      if (later >= 2) begin
        fail("arbiter", $sformatf("master %0d granted twice in a row while master %0d had words waiting",
                                  model.order[p], other));
        break;
      end
    end
  endtask

  // Latency with no contention over single writes and short bursts of every packet type (R6), and the
  // trigger latency of the same writes
  task automatic test_latency();
    stm_request r;
    logic [39:0] a;
    int count;
    configure(1, '1);
    calibrate_trigger();
    trig_exact = 1;
    model.measure_latency = 1;
    count = 0;

    progress("latency: single writes");
    for (int k = 0; k < 4; k++) begin
      for (int kind = 0; kind < 16; kind++) begin
        push(k, make_write(k + 1, 16'h3000 + 16'(kind / 2), kind % 4, kind % 8 < 4 ? 2 : 3, kind % 2));
        count++;
        wait_quiet(24);
        delay_ps(pick(0, 999));
      end
    end

    progress("latency: short bursts");
    for (int k = 0; k < 4; k++) begin
      for (int ptype = 0; ptype < 4; ptype++) begin
        push(k, make_burst(k + 5, address(16'h3100 + 16'(ptype), ptype, ptype % 2), 2, 0, 3));
        count += 4;
        wait_quiet(24);
        delay_ps(pick(0, 999));
      end
      a = address(16'h3110, 0, 0);
      a[7:0] = 8'h00;
      push(k, make_burst(k + 9, a, 3, 1, 3));
      count += 4;
      wait_quiet(24);
      a[7:0] = 8'h14;
      push(k, make_burst(k + 9, a, 2, 2, 3));
      count += 4;
      wait_quiet(24);
    end
    model.decode(1);
    model.measure_latency = 0;
    if (model.latency_count < count) fail("latency", $sformatf("latency measured on %0d of %0d writes", model.latency_count, count));
    $display("FIGURE trigger_latency_cycles %0d", model.trig_latency);
    $display("FIGURE atb_latency_cycles %0d", model.latency_max);
    if (model.trig_latency > TRIGGER_LATENCY_LIMIT) fail("latency", "trigger latency over its limit");
    if (model.latency_max > ATB_LATENCY_LIMIT) fail("latency", "ATB latency over its limit");
  endtask

  // Sustained workload (R5): all four ports at one write per clk_clus cycle, four masters each, each
  // master writing 32-bit data to its own channel, so the FIFOs overflow
  task automatic test_workload();
    int start [4];
    int edges [4];
    real rate;
    longint window_ps;
    configure(1, '1);
    ready_mode = 1;
    ready_pct = 95;
    for (int k = 0; k < 4; k++) auto_kind[k] = AUTO_WORKLOAD;
    progress("workload: warming up");
    fab_wait(3000);
    model.window_lo = now_ps();
    model.window_hi = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < 4; k++) begin
      start[k] = w_count[k];
      edges[k] = clus_edges[k];
      aw_waits[k] = 0;
      w_waits[k] = 0;
      w_idle[k] = 0;
    end
    progress("workload: measuring over 12000 clk_fab cycles");
    fab_wait(12000);
    model.window_hi = now_ps();
    for (int k = 0; k < 4; k++) begin
      rate = real'(w_count[k] - start[k]) / real'(clus_edges[k] - edges[k]);
      progress($sformatf("workload: port %0d took %0.3f beats per clk_clus cycle (%0d cycles awready low, %0d wready low, %0d no wvalid)",
                         k, rate, aw_waits[k], w_waits[k], w_idle[k]));
      // Each partition keeps up with one write per clk_clus cycle whatever the load at the top
      if (rate < 0.99) fail("axi", $sformatf("port %0d took %0.3f beats per clk_clus cycle", k, rate));
    end
    stop_traffic();
    wait_quiet();
    model.decode(1);
    window_ps = model.window_hi - model.window_lo;
    rate = real'(model.window_count) * 1000.0 / (real'(window_ps) * 1000.0 / real'(model.fab_period_fs));
    $display("FIGURE atb_writes_per_kcycle %0d", int'(rate));
    if (rate < 1000.0) fail("workload", $sformatf("%0.1f writes per 1000 clk_fab cycles, at least 1000 are due", rate));
    if (model.ovfs == 0) fail("workload", "no FIFO overflowed");
  endtask

  // Overflow and resync: resync after atb_ready was held low (R1), drop reports with an open word and with
  // writes in flight for every packet type (R2), back-to-back drops counted against OVF (R3), and overflow
  // followed by silence and by a flush (R4), then drop reports, resync and flush on every master of every port,
  // and repeated drops and resyncs of every master under split packets
  task automatic test_overflow();
    int neighbour;
    int ptype;
    int first;
    configure(1, '1);

    progress("overflow: atb_ready low, then resync");
    auto_kind[0] = AUTO_MIXED;
    auto_kind[1] = AUTO_STAMPED;
    ready_mode = 2;
    fab_wait(800);
    ready_mode = 0;
    fab_wait(400);

    progress("overflow: drops with open words and writes in flight");
    for (int i = 0; i < 10; i++) begin
      ready_mode = 2;
      fab_wait(pick(100, 250));
      ready_mode = 1;
      ready_pct = 90;
      fab_wait(pick(50, 150));
    end

    progress("overflow: back-to-back drops");
    ready_mode = 1;
    ready_pct = 12;
    fab_wait(3000);
    stop_traffic();
    ready_mode = 0;
    wait_quiet();

    progress("overflow: overflow followed by silence");
    ready_mode = 2;
    for (int i = 0; i < 60; i++) push(2, make_write(7, 16'h4000, PLAIN, 2, i % 2));
    for (int i = 0; i < 50; i++) push(3, make_write(6, 16'h4001 + 16'(i % 2), i % 4, i % 3 == 0 ? 3 : 2, 0));
    wait_axi_idle();
    fab_wait(100);
    ready_mode = 0;
    wait_quiet();
    model.decode(1);
    if (model.ovf_by_master[39] == 0 || model.ovf_by_master[54] == 0) fail("overflow", "masters 39 and 54 did not overflow");

    progress("overflow: overflow followed by silence and a flush");
    ready_mode = 2;
    for (int i = 0; i < 60; i++) push(3, make_write(7, 16'h4010, STAMPED, 2, 0));
    wait_axi_idle();
    fab_wait(50);
    flush_req = 1;
    fab_wait(300);
    ready_mode = 0;
    flush_and_wait();
    wait_quiet();
    model.decode(1);
    if (model.ovf_pending[55] == 0) fail("overflow", "master 55 stopped after losing writes, and no OVF ends its trace");

    // Round j overflows local master j on all four ports at once, with every packet type and a channel
    // change on each write, while master j + 1 keeps writing one channel. A drop report must leave the
    // other master's channel and timestamp alone. Once the stream is quiet, both masters must trace
    // again without loss. Each round starts from a new timestamp, so that all 40 bits change.
    progress("overflow: every master in turn");
    for (int j = 0; j < 16; j++) begin
      neighbour = (j + 1) % 16;
      ts_jump = 40'(j + 1) * 40'h0F_0F0F_0F0F - ts_value;
      ready_mode = 2;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 40; i++) begin
          ptype = (i + j) % 4;
          push(k, make_write(j, ptype == FLAG ? fresh_channel() : channel_of(k, j, i % 2), ptype,
                             i % 3 == 2 ? 2 : 3, i % 2));
          if (i % 4 == 1) push(k, make_write(neighbour, channel_of(k, neighbour, 2), STAMPED, 2, 0));
        end
      end
      wait_axi_idle();
      fab_wait(50);

      // Request a flush in odd rounds while the markers are still pending
      if (j % 2 == 1) begin
        flush_req = 1;
        fab_wait(100);
      end
      ready_mode = 0;
      wait_quiet();
      flush_and_wait();

      // Write both masters again, once right after the other master and once after a jump
      first = model.entries.size();
      for (int k = 0; k < 4; k++) begin
        push(k, make_write(j, channel_of(k, j, 0), STAMPED, 3, 0));
        push(k, make_write(neighbour, channel_of(k, neighbour, 2), STAMPED, 2, 1));
      end
      wait_quiet(24);
      ts_jump = 40'h07_6543_2100;
      fab_wait(2);
      for (int k = 0; k < 4; k++) begin
        push(k, make_write(neighbour, channel_of(k, neighbour, 2), STAMPED, 2, 0));
        push(k, make_write(j, channel_of(k, j, 0), STAMPED, 3, 0));
      end
      wait_quiet(24);
      model.decode(1);
      check_delivered(first, "overflow");
    end

    // Each write below changes its master's channel and carries a timestamp of 6 nibbles or more, so
    // the C16 and the packet do not fit one word together. The packer then takes two cycles a write, the
    // crossing FIFO backs up, and every write waits in the encoder's skid register, the resync packet
    // after a drop report included. Sixteen masters share the ATB, so each one's FIFO fills, drains
    // below half while its words are discarded, takes a resync word and fills again, several times.
    // The timestamp step is kept as small as that allows, because the rounds above leave little room
    // below 2^40.
    ts_step = 40'h00_0004_0001;
    for (int r = 0; r < 4; r++) begin
      progress($sformatf("overflow: masters %0d to %0d of every port with split packets", 4 * r, 4 * r + 3));
      auto_base = 4 * r;
      for (int k = 0; k < 4; k++) auto_kind[k] = AUTO_SPLIT;
      fab_wait(700);
      stop_traffic();
      wait_quiet();
      flush_and_wait();

      // Check that every master traces again
      first = model.entries.size();
      for (int k = 0; k < 4; k++)
        for (int id = 4 * r; id < 4 * r + 4; id++) push(k, make_write(id, channel_of(k, id, 2), STAMPED, 3, 0));
      wait_quiet(24);
      model.decode(1);
      check_delivered(first, "overflow");
    end
    ts_step = 40'd1;

    for (int m = 0; m < 64; m++)
      if (model.ovf_by_master[m] == 0) fail("overflow", $sformatf("master %0d did not overflow", m));

    for (int ptype = 0; ptype < 4; ptype++)
      if (model.after_ovf_type[ptype] == 0)
        fail("overflow", $sformatf("no %s write came first after an OVF", type_name(ptype, 0)));
    progress($sformatf("overflow: first writes after OVF by type %0d %0d %0d %0d", model.after_ovf_type[0],
                       model.after_ovf_type[1], model.after_ovf_type[2], model.after_ovf_type[3]));
  endtask

  // Backpressure and flush: random atb_ready, atb_afvalid at random times under traffic and idle, and
  // flushes while a write sits in the crossing FIFO or the partition pipeline, and on each port while a burst
  // still waits in its crossing FIFO, with atb_ready high and low
  task automatic test_flush();
    longint t;
    int id;
    int final_master;
    int others;
    int writes [16];
    int burst_lengths [3] = '{25, 27, 29};
    configure(1, '1);
    for (int k = 0; k < 4; k++) begin
      auto_kind[k] = AUTO_MIXED;
      auto_gap[k] = 40;
    end
    ready_mode = 1;
    ready_pct = 50;
    progress("flush: under traffic with random atb_ready");
    for (int i = 0; i < 10; i++) begin
      fab_wait(pick(100, 600));
      flush_and_wait();
    end
    stop_traffic();
    wait_quiet();
    for (int k = 0; k < 4; k++) auto_gap[k] = 0;

    progress("flush: idle");
    for (int i = 0; i < 3; i++) begin
      flush_and_wait();
      fab_wait(pick(1, 20));
    end

    progress("flush: writes in the crossing FIFO and the pipeline");
    for (int d = 6; d < 18; d++) begin
      ready_mode = d % 3 == 0 ? 2 : 0;
      push(d % 4, make_write(d % 16, 16'h5000 + 16'(d), d % 4, d % 2 ? 3 : 2, 0));
      wait_beat(d % 4, t);
      wait_until(t + (d - 2) * fab_period_ps);
      flush_req = 1;
      fab_wait(d % 3 == 0 ? 60 : 1);
      ready_mode = 0;
      flush_and_wait();
      wait_quiet(24);
    end

    // Each write below moves its master to the other of two channels, and the timestamp steps by
    // 2^24 each cycle, so a C16 and a D64TS with 7 timestamp nibbles do not fit one word. Each write
    // then packs over two cycles and the burst backs up the crossing FIFO. The request follows the
    // last W handshake by d cycles, so every write still waiting in the FIFO is old enough for the
    // flush. Only one port is busy, so the other partitions finish their part of the flush at once.
    ts_step = 40'h00_0100_0001;
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("flush: port %0d with a burst still waiting in its crossing FIFO", k));
      for (int d = 4; d < 14; d++) begin
        id = (d + k) % 8;
        for (int i = 0; i < 20; i++)
          push(k, make_write(id + 8 * (i % 2), channel_of(k, id + 8 * (i % 2), i / 2 % 2), STAMPED, 3, 0));
        wait_axi_idle();
        wait_until(last_w_ps + d * fab_period_ps);
        flush_and_wait();
        wait_quiet(24);
      end
    end

    // Longer bursts with atb_ready low. Each master's FIFO at the top then holds two words or more, so a
    // word that the partition leaves unswept stays open until that FIFO drains. The burst fills the
    // crossing FIFO, and the request comes 8 to 10 cycles after the last W handshake, so that the last
    // writes are old enough for the flush and still wait when the partition takes the request. They
    // belong to final_master, which has more words than the seven other masters and is read last,
    // after the cut. A burst of 25 writes moves the crossing FIFO pointers on by 25, so over sixteen
    // bursts the last write takes every pointer value. The partition takes the request with one or two
    // of these writes still waiting, as the clk_atb phase falls, and a stale flush target shows only
    // with two. Bursts of 27 and 29 writes therefore repeat every pointer value at other phases.
    writes = '{default: 0};
    foreach (burst_lengths[pass]) begin
      for (int k = 0; k < 4; k++) begin
        progress($sformatf("flush: port %0d with a full crossing FIFO, atb_ready low and bursts of %0d",
                           k, burst_lengths[pass]));
        for (int r = 0; r < 16; r++) begin
          final_master = (3 * r + k) % 16;
          others = 0;
          ready_mode = 2;
          for (int i = 0; i < burst_lengths[pass]; i++) begin
            if (i % 8 == 7 || i >= burst_lengths[pass] - 4) id = final_master;
            else begin
              id = (final_master + 2 + 2 * (others % 7)) % 16;
              others++;
            end
            push(k, make_write(id, channel_of(k, id, writes[id] % 2), STAMPED, 3, 0));
            writes[id]++;
          end
          wait_axi_idle();
          wait_until(last_w_ps + 6 * fab_period_ps);
          flush_req = 1;
          fab_wait(40);
          ready_mode = 0;
          flush_and_wait();
          wait_quiet(24);
        end
      end
    end
    ts_step = 40'd1;
  endtask

  // Triggers: all four with values and masks, matches from several ports in one cycle and in consecutive
  // cycles, disabled triggers, disabled masters and CTRL.ENABLE clear, and fabric resets with matches in flight
  task automatic test_trigger();
    int channels [8] = '{16'h1234, 16'h5678, 16'h56F3, 16'h8001, 16'h9233, 16'h0000, 16'h1235, 16'hFFFF};
    longint t;
    configure(1, '1);
    calibrate_trigger();
    trig_exact = 1;
    apb_write(TRIG0, {16'hFFFF, 16'h1234});
    apb_write(TRIG0 + 12'd4, {16'hFF00, 16'h5600});
    apb_write(TRIG0 + 12'd8, {16'h000F, 16'h0003});
    apb_write(TRIG0 + 12'd12, {16'h8001, 16'h8001});
    apb_write(TRIG_EN, 32'hF);
    settle();

    progress("trigger: single writes");
    for (int i = 0; i < 24; i++) begin
      push(i % 4, make_write(i % 16, channels[i % 8], pick(0, 3), pick(2, 3), pick(0, 1)));
      wait_quiet(16);
    end

    progress("trigger: writes from all ports at once");
    for (int i = 0; i < 24; i++) begin
      for (int k = 0; k < 4; k++) push(k, make_write(pick(0, 15), channels[pick(0, 7)], pick(0, 3), pick(2, 3), pick(0, 1)));
      wait_quiet(16);
      delay_ps(pick(0, 999));
    end

    progress("trigger: bursts in consecutive cycles");
    for (int i = 0; i < 8; i++) begin
      push(i % 4, make_burst(1, address(channels[i], pick(0, 3), 0), 3, 0, 5));
      push((i + 1) % 4, make_burst(2, address(channels[(i + 3) % 8], pick(0, 3), 0), 2, 0, 3));
      wait_quiet(16);
    end

    progress("trigger: disabled triggers");
    apb_write(TRIG_EN, 32'h5);
    settle();
    for (int i = 0; i < 16; i++) begin
      push(i % 4, make_write(pick(0, 15), channels[i % 8], pick(0, 3), 2, 0));
      fab_wait(pick(0, 4));
    end
    wait_quiet(16);

    progress("trigger: disabled masters and CTRL.ENABLE clear");
    apb_write(TRIG_EN, 32'hF);
    apb_write(MASTER_EN0, 32'h0000_FFFF);
    settle();
    for (int i = 0; i < 16; i++) begin
      push(i % 2, make_write(pick(0, 15), channels[i % 8], PLAIN, 2, 0));
      fab_wait(pick(0, 4));
    end
    wait_quiet(16);
    apb_write(CTRL, 32'd0);
    settle();
    for (int k = 0; k < 4; k++) push(k, make_write(1, channels[k], PLAIN, 2, 0));
    wait_quiet(16);
    apb_write(CTRL, 32'd1);
    apb_write(MASTER_EN0, '1);
    settle();
    for (int k = 0; k < 4; k++) push(k, make_write(1, channels[k + 2], MARKED, 3, 0));
    wait_quiet(16);

    // Assert fab_rst_n at each cycle of the trigger pipeline behind a matching write on every port
    progress("trigger: fab_rst_n with matches in flight");
    for (int d = 1; d < 9; d++) begin
      for (int k = 0; k < 4; k++) push(k, make_write(pick(0, 15), channels[(k + d) % 5], pick(0, 3), 2, 0));
      wait_beat(0, t);
      wait_until(t + d * fab_period_ps + pick(50, 850));
      fab_reset_pulse(fab_min_ps());
      wait_async();
      wait_quiet(16);
    end
  endtask

  // APB registers: reset values, read and write, reserved bits, read-only registers, unmapped addresses,
  // wait states, STATUS, configuration writes during traffic, and writes while fab_rst_n is asserted (R10)
  task automatic test_apb();
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    logic [11:0] writable [9] = '{CTRL, TRACEID, MASTER_EN0, MASTER_EN1, TRIG0, TRIG0 + 12'd4, TRIG0 + 12'd8,
                                  TRIG0 + 12'd12, TRIG_EN};
    logic [11:0] unmapped [12] = '{12'h00C, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h0F8, 12'h100,
                                   12'h1FC, 12'h800, 12'hFFC, 12'h0FD};
    logic [11:0] addr;

    progress("apb: reset values");
    apb_wait(50);
    read_all();
    configure(1, '1);
    calibrate_trigger();

    progress("apb: read and write every register");
    foreach (writable[i]) begin
      foreach (patterns[j]) begin
        apb_write(writable[i], patterns[j]);
        apb_check(STATUS);
        apb_check(writable[i]);
      end
      apb_write(writable[i], random32());
      apb_check(writable[i]);
    end
    apb_wait(20);
    apb_check(STATUS);

    progress("apb: address bits 1:0, read-only registers, unmapped addresses");
    apb_write(TRACEID + 12'd3, 32'h0000_0055);
    apb_check(TRACEID + 12'd1);
    apb_write(STATUS, '1);
    apb_write(ID, 32'h0);
    foreach (unmapped[i]) begin
      apb_check(unmapped[i]);
      apb_write(unmapped[i], random32());
    end
    for (int i = 0; i < 12; i++) begin
      addr = 12'(random32());
      if (model.reg_kind(int'(addr[11:2])) == 0) begin
        apb_check(addr);
        apb_write(addr, random32());
      end
    end
    read_all();

    progress("apb: back-to-back configuration writes");
    for (int i = 0; i < 6; i++) begin
      apb_write(MASTER_EN0, random32());
      apb_write(MASTER_EN1, random32());
      apb_write(TRACEID, random32());
    end
    apb_wait(20);
    read_all();

    progress("apb: configuration writes during traffic");
    configure(1, '1);
    auto_kind[0] = AUTO_MIXED;
    auto_kind[1] = AUTO_MIXED;
    auto_gap[0] = 30;
    auto_gap[1] = 30;
    ready_mode = 1;
    ready_pct = 80;
    for (int i = 0; i < 8; i++) begin
      fab_wait(pick(100, 300));
      case (i % 4)
        0: apb_write(MASTER_EN0, random32());
        1: apb_write(TRACEID, 32'(pick(1, 127)));
        2: apb_write(MASTER_EN0, '1);
        default: apb_write(CTRL, {31'd0, 1'(i % 8 == 7)});
      endcase
    end
    apb_write(CTRL, 32'd1);
    settle();
    fab_wait(200);
    stop_traffic();
    wait_quiet();

    progress("apb: writes while fab_rst_n is asserted (R10)");
    auto_kind[2] = AUTO_MIXED;
    auto_gap[2] = 50;
    fab_wait(pick(50, 200));
    off_edge();
    fork
      fab_reset_pulse(300 * model.fab_period_fs / 1000);
    join_none
    apb_wait(8);
    apb_check(STATUS);
    apb_write(MASTER_EN1, 32'h0000_0000);
    apb_write(TRACEID, 32'h0000_0033);
    read_all();
    wait (fab_rst_n);
    apb_write(MASTER_EN0, 32'hFFFF_0000);
    apb_wait(50);
    apb_check(STATUS);
    wait_async();
    fab_wait(500);
    stop_traffic();
    wait_quiet();
    read_all();

    progress("apb: apb_rst_n alone");
    auto_kind[2] = AUTO_MIXED;
    fab_wait(pick(50, 200));
    off_edge();
    apb_reset_pulse(6 * model.apb_period_ps);
    read_all();
    fab_wait(300);
    stop_traffic();
    wait_quiet();
    configure(1, '1);
  endtask

  // Reset test steps

  // Start mixed traffic on every port
  task automatic start_mixed(int gap, int ready);
    configure(1, '1);
    for (int p = 0; p < 4; p++) begin
      auto_kind[p] = AUTO_MIXED;
      auto_gap[p] = gap;
    end
    ready_mode = 1;
    ready_pct = ready;
  endtask

  // Stop traffic and drain with the sink ready
  task automatic stop_and_drain(int cycles = 48);
    stop_traffic();
    ready_mode = 0;
    wait_quiet(cycles);
  endtask

  // Wait a random while, then step off the edge
  task automatic wait_off_edge(int low, int high);
    fab_wait(pick(low, high));
    off_edge();
  endtask

  // Read back, await ASYNC and reconfigure
  task automatic reload_after_resets();
    read_all();
    wait_async();
    configure(1, '1);
  endtask

  // Make a write of random kind
  function automatic stm_request random_write(int channel);
    return make_write(pick(0, 15), channel, pick(0, 3), pick(2, 3), pick(0, 1));
  endfunction

  // Write on port k and wait d cycles past its W handshake
  task automatic write_and_wait(int k, int channel, int d);
    longint t;
    push(k, random_write(channel));
    wait_beat(k, t);
    wait_until(t + d * fab_period_ps + 50 + pick(0, 400));
  endtask

  // Write MASTER_EN0 and wait d cycles into the image
  task automatic start_image_transfer(int d, logic [31:0] masters);
    apb_write(MASTER_EN0, d % 2 ? 32'hFFFF_FFFF : masters);
    apb_wait(d);
    off_edge();
  endtask

  // Write once on every port and drain
  task automatic write_every_port(int channel);
    for (int p = 0; p < 4; p++) push(p, make_write(pick(0, 15), channel, pick(0, 3), 2, 0));
    wait_quiet(24);
  endtask

  // Write once from every master
  task automatic write_every_master();
    for (int k = 0; k < 4; k++)
      for (int id = 0; id < 16; id++) push(k, make_write(id, channel_of(k, id, 1), STAMPED, 3, 0));
  endtask

  // Drain, decode and check the writes since `first`
  task automatic drain_and_check(int first, string check, logic [63:0] masters = '1, int to = -1);
    wait_quiet(24);
    model.decode(1);
    check_resumed(first, check, masters, to);
  endtask

  // Wait a bounded time for the flush to end
  task automatic wait_flush_done(int previous, int cycles);
    for (int i = 0; i < cycles && flush_done == previous; i++) @(posedge clk_fab);
  endtask

  // Each reset alone in mid-traffic (R10, R11), with an access in the first cycle after it ends, the
  // atb_id of the ASYNC after a fabric reset, and the channel and timestamp state that a fabric reset clears
  task automatic test_reset_alone();
    int first;
    start_mixed(20, 85);

    for (int i = 0; i < 3; i++) begin
      progress($sformatf("reset: fab_rst_n alone, %0d", i));
      wait_off_edge(300, 600);
      fab_reset_pulse(pick(16, 40) * model.fab_period_fs / 1000 + 1);
      if (i == 1) apb_write(TRIG0 + 12'd12, random32());
      if (i == 2) apb_check(CTRL);
      wait_async();
    end
    fab_wait(400);

    for (int k = 0; k < 4; k++) begin
      progress($sformatf("reset: clus_rst_n%0d alone", k));
      wait_off_edge(200, 400);
      clus_reset_pulse(k, pick(4, 12) * clus_period_ps[k] + 4000);
      push(k, random_write(16'h6000 + 16'(k)));
    end
    fab_wait(400);

    progress("reset: apb_rst_n alone");
    wait_off_edge(100, 300);
    apb_reset_pulse(pick(4, 10) * model.apb_period_ps + pick(0, 4000));
    read_all();
    fab_wait(400);
    configure(1, '1);
    fab_wait(400);

    // The ASYNC after a fabric reset is a beat like any other and carries TRACEID. One TRACEID write
    // before each of two resets makes one of them follow an even number of image transfers.
    for (int i = 0; i < 2; i++) begin
      progress($sformatf("reset: fab_rst_n alone after a TRACEID write, %0d", i));
      apb_write(TRACEID, 32'(pick(2, 127)));
      settle();
      wait_off_edge(20, 60);
      fab_reset_pulse(fab_min_ps());
      wait_async();
      fab_wait(100);
    end

    // The fabric reset clears every master's channel and timestamp, so a write on the channel that
    // its master used before the reset still carries a C16 and all 10 timestamp nibbles
    progress("reset: every master on one channel across fab_rst_n");
    stop_traffic();
    wait_quiet();
    first = model.entries.size();
    write_every_master();
    wait_quiet(24);
    off_edge();
    fab_reset_pulse(fab_min_ps());
    wait_async();
    write_every_master();
    wait_quiet(24);
    model.decode(1);
    check_delivered(first, "reset");
  endtask

  // Resets together and at their minimum lengths from random traffic states, and swept cycle by cycle over
  // a crossing-FIFO transfer and an APB image transfer
  task automatic test_reset_min();
    int k;
    start_mixed(10, 80);

    progress("reset: all resets together");
    wait_off_edge(200, 400);
    set_fab_reset(1);
    set_apb_reset(1);
    for (int p = 0; p < 4; p++) set_clus_reset(p, 1);
    delay_ps(apb_min_ps());
    for (int p = 0; p < 4; p++) set_clus_reset(p, 0);
    set_fab_reset(0);
    set_apb_reset(0);
    reload_after_resets();
    fab_wait(300);

    progress("reset: each reset at its minimum length");
    for (int i = 0; i < 2; i++) begin
      wait_off_edge(100, 300);
      fab_reset_pulse(fab_min_ps());
      wait_async();
      for (int p = 0; p < 4; p++) begin
        wait_off_edge(50, 150);
        clus_reset_pulse(p, clus_min_ps(p));
      end
      wait_off_edge(50, 150);
      apb_reset_pulse(apb_min_ps());
      read_all();
      configure(1, '1);
    end
    stop_traffic();
    wait_quiet();

    progress("reset: swept over a crossing-FIFO transfer");
    for (int d = 0; d < 9; d++) begin
      k = d % 4;
      write_and_wait(k, 16'h7000 + 16'(d + 1), d);
      clus_reset_pulse(k, clus_min_ps(k));
      push(k, random_write(16'h7010 + 16'(d + 1)));
      push((k + 1) % 4, random_write(16'h7020 + 16'(d + 1)));
      wait_quiet(24);
    end
    for (int d = 0; d < 9; d++) begin
      k = d % 4;
      write_and_wait(k, 16'h7100 + 16'(d + 1), d);
      fab_reset_pulse(fab_min_ps());
      push(k, random_write(16'h7110 + 16'(d + 1)));
      wait_async();
      wait_quiet(24);
    end

    progress("reset: apb_rst_n swept over an image transfer");
    for (int d = 0; d < 10; d++) begin
      start_image_transfer(d, 32'h0F0F_0F0F);
      apb_reset_pulse(apb_min_ps());
      read_all();
      configure(1, '1);
      write_every_port(16'h7200 + 16'(d));
    end

    progress("reset: fab_rst_n swept over an image transfer");
    for (int d = 0; d < 10; d++) begin
      start_image_transfer(d, 32'h00FF_00FF);
      fab_reset_pulse(fab_min_ps());
      wait_async();
      write_every_port(16'h7300 + 16'(d));
    end
    apb_write(MASTER_EN0, '1);
    settle();
  endtask

  // fab_rst_n while a packet straddles two beats of which the sink has taken the first; the reader does not
  // restart with the reset and has to find ASYNC, as a debugger reading the stored stream does
  task automatic test_reset_align();
    int previous;
    configure(1, '1);
    for (int i = 0; i < 4; i++) begin
      progress($sformatf("align: fab_rst_n after a partly taken packet, %0d", i));
      auto_kind[0] = AUTO_STAMPED;
      auto_kind[1] = AUTO_STAMPED;
      ready_mode = 2;
      fab_wait(150);
      previous = beats_accepted;
      ready_until = beats_accepted + 1 + i % 2;
      ready_mode = 3;
      while (beats_accepted < ready_until) @(posedge clk_fab);
      wait_off_edge(1, 6);
      fab_reset_pulse(fab_min_ps() + pick(0, 4000));
      ready_mode = 0;
      wait_async();
      fab_wait(300);
      stop_traffic();
      wait_quiet();
    end
    model.decode(1);
    if (model.truncated == 0) fail("align", "no reset cut a packet that the sink had partly taken");
  endtask

  // Mixed traffic with error bursts, triggers, flushes and configuration changes while the cluster clocks
  // change period (DVFS, at most 1 GHz) and phase
  task automatic test_random();
    longint periods [6] = '{1000, 1100, 1250, 1600, 2000, 2900};
    int k;
    configure(1, '1);
    calibrate_trigger();
    trig_exact = 0;
    apb_write(TRIG0, {16'(random32()), 16'(random32())});
    apb_write(TRIG0 + 12'd4, {16'hF000, 16'h1000});
    apb_write(TRIG0 + 12'd8, {16'h0003, 16'h0001});
    apb_write(TRIG_EN, 32'hF);
    settle();
    for (int p = 0; p < 4; p++) begin
      auto_kind[p] = AUTO_RANDOM;
      auto_gap[p] = pick(0, 50);
      bready_mode[p] = pick(0, 1);
    end
    ready_mode = 1;
    ready_pct = 70;
    for (int i = 0; i < 8; i++) begin
      k = pick(0, 3);
      clus_period_ps[k] = periods[pick(0, 5)];
      progress($sformatf("random: clk_clus%0d at %0d ps", k, clus_period_ps[k]));
      fab_wait(pick(600, 1200));
      case (i % 4)
        0: flush_and_wait();
        1: apb_write(MASTER_EN0, random32() | 32'hFF00_FF00);
        2: apb_write(MASTER_EN0, '1);
        default: ready_pct = pick(30, 100);
      endcase
    end
    stop_traffic();
    wait_quiet();
    for (int p = 0; p < 4; p++) clus_period_ps[p] = 1000;
  endtask

  // Several resets at once in mid-traffic, each held for its own minimum length, and the APB side
  // released while the clk_fab domain is still in reset
  task automatic test_reset_together();
    int first;
    int k;
    start_mixed(10, 80);

    progress("reset_together: fab_rst_n and every clus_rst_n from one instant");
    wait_off_edge(150, 300);
    for (int p = 0; p < 4; p++) clus_reset_later(p, 0, clus_min_ps(p));
    fab_reset_pulse(fab_min_ps());
    wait_pulses();
    wait_async();

    progress("reset_together: every clus_rst_n, overlapping");
    wait_off_edge(150, 300);
    for (int p = 0; p < 4; p++) clus_reset_later(p, pick(0, 3000), clus_min_ps(p));
    wait_pulses();

    progress("reset_together: clus_rst_n across the fab_rst_n release");
    wait_off_edge(150, 300);
    k = pick(0, 3);
    clus_reset_later(k, fab_min_ps() - pick(500, 3000), clus_min_ps(k));
    fab_reset_pulse(fab_min_ps());
    wait_pulses();
    wait_async();

    progress("reset_together: fab_rst_n and apb_rst_n from one instant");
    wait_off_edge(150, 300);
    apb_reset_later(0, apb_min_ps());
    fab_reset_pulse(fab_min_ps());
    wait_pulses();
    reload_after_resets();

    // The APB side leaves reset first, and must refuse configuration writes until the clk_fab domain does
    progress("reset_together: apb_rst_n released inside fab_rst_n");
    wait_off_edge(150, 300);
    fab_reset_later(0, 80 * model.fab_period_fs / 1000);
    apb_reset_pulse(apb_min_ps());
    apb_write(TRIG_EN, 32'h0000_0003);
    apb_check(STATUS);
    wait_pulses();
    reload_after_resets();

    progress("reset_together: every reset from one instant");
    wait_off_edge(150, 300);
    for (int p = 0; p < 4; p++) clus_reset_later(p, 0, clus_min_ps(p));
    apb_reset_later(0, apb_min_ps());
    fab_reset_pulse(fab_min_ps());
    wait_pulses();
    reload_after_resets();
    fab_wait(200);

    // Check that every master traces again
    stop_and_drain();
    first = model.entries.size();
    write_every_master();
    drain_and_check(first, "reset_together");
  endtask

  // An access in the first cycle after each reset ends, on ports that were idle before it: a write after a
  // cluster reset, with W ahead of AW on odd ports; bursts longer than the crossing FIFO, a configuration
  // write and a flush request after a fabric reset; and a configuration write after an APB reset
  task automatic test_reset_first_access();
    stm_request r;
    int first;
    int previous;
    stop_and_drain();
    configure(1, '1);
    first = model.entries.size();

    for (int k = 0; k < 4; k++) begin
      progress($sformatf("reset_first_access: a write in the first clk_clus cycle after clus_rst_n%0d", k));
      off_edge();
      clus_reset_pulse(k, clus_min_ps(k));
      r = make_write(pick(0, 15), channel_of(k, k, 0), k % 3, 2, k % 2);
      if (k % 2 == 1) r.aw_delay = 2;
      push(k, r);
      push(k, make_burst(pick(0, 15), address(channel_of(k, k, 1), MARKED, 0), 3, 0, 3));
      wait_quiet(24);
    end
    model.decode(1);
    check_resumed(first, "reset_first_access");

    // Writes taken before the image arrives wait in the crossing FIFO, and the fifth beat on fills it
    progress("reset_first_access: bursts, a configuration write and a flush request in the first cycle after fab_rst_n");
    first = model.entries.size();
    off_edge();
    fab_reset_pulse(fab_min_ps());
    previous = flush_done;
    flush_req = 1;
    for (int k = 0; k < 4; k++)
      push(k, make_burst(4 + k, address(channel_of(k, 4 + k, 0), MARKED, 0), 3, 0, 11));
    apb_write(TRIG0 + 12'd8, random32());
    apb_check(STATUS);
    wait_flush_done(previous, 2000);
    if (flush_done == previous) fail("reset_first_access", "no atb_afready within 2000 cycles of a flush request as fab_rst_n ended");
    wait_async();
    drain_and_check(first, "reset_first_access");

    // MASTER_EN1 keeps its reset value, so ports 2 and 3 stay disabled
    progress("reset_first_access: a configuration write in the first clk_apb cycle after apb_rst_n");
    first = model.entries.size();
    off_edge();
    apb_reset_pulse(apb_min_ps());
    apb_write(MASTER_EN0, '1);
    apb_write(CTRL, 32'd1);
    read_all();
    settle();
    for (int k = 0; k < 4; k++) push(k, make_write(pick(0, 15), channel_of(k, 8 + k, 0), PLAIN, 2, k % 2));
    drain_and_check(first, "reset_first_access", {32'd0, 32'hFFFF_FFFF});
    configure(1, '1);
  endtask

  // fab_rst_n while one master of every port is dropping, with markers pending: no OVF follows the reset,
  // and each master traces again with a C16 and a full timestamp. Every local master of every port takes
  // a turn, since each keeps its own channel, timestamp and resync state.
  task automatic test_reset_marker();
    int first;
    int ids [4];
    stop_and_drain();
    for (int r = 0; r < 16; r++) begin
      for (int k = 0; k < 4; k++) ids[k] = (9 + r + 4 * k) % 16;
      progress($sformatf("reset_marker: fab_rst_n while local masters %0d, %0d, %0d and %0d of ports 0 to 3 drop",
                         ids[0], ids[1], ids[2], ids[3]));
      ready_mode = 2;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 40; i++) push(k, make_write(ids[k], channel_of(k, ids[k], i % 2), STAMPED, 3, 0));
      wait_axi_idle();
      fab_wait(40);
      off_edge();
      fab_reset_pulse(fab_min_ps());
      ready_mode = 0;
      wait_async();
      first = model.entries.size();
      for (int k = 0; k < 4; k++) begin
        push(k, make_write(ids[k], channel_of(k, ids[k], 1), STAMPED, 3, 0));
        push(k, make_write(ids[k], channel_of(k, ids[k], 1), STAMPED, 2, 1));
      end
      drain_and_check(first, "reset_marker");
    end
  endtask

  // fab_rst_n in each clk_fab cycle of a lone beat's way from the beat buffer to the ATB port, so in both
  // clk_atb phases, with the beat taken at once and with it held by atb_ready
  task automatic test_reset_atb_sweep();
    longint t;
    int previous;
    int offer;
    int k;
    stop_and_drain();

    // Measure when a lone write is first offered
    previous = beats_accepted;
    push(0, make_write(1, 16'h7400, PLAIN, 2, 0));
    wait_beat(0, t);
    while (beats_accepted == previous) @(posedge clk_fab);
    offer = int'(model.fab_index(atb_launch_ps) - model.fab_index(t));
    progress($sformatf("reset_atb_sweep: a lone write is offered %0d clk_fab edges after its W handshake", offer));
    wait_quiet(16);

    for (int held = 0; held < 2; held++) begin
      if (held) progress("reset_atb_sweep: fab_rst_n in each cycle of a beat held by atb_ready");
      else progress("reset_atb_sweep: fab_rst_n in each cycle of a beat taken at once");
      for (int d = offer - 8; d <= offer + 3; d++) begin
        k = (d + held) % 4;
        ready_mode = held ? 2 : 0;
        push(k, make_write(pick(0, 15), 16'h7410 + 16'(d), PLAIN, 2, 0));
        wait_beat(k, t);
        wait_until(model.fab_edge_ps(model.fab_index(t) + d) + pick(50, 850));
        fab_reset_pulse(fab_min_ps());
        ready_mode = 0;
        wait_async();
        wait_quiet(16);
      end
    end
  endtask

  // fab_rst_n in each clk_fab cycle of a flush, with the sink holding atb_afvalid through the reset; the
  // block must then acknowledge it
  task automatic test_reset_flush_sweep();
    longint t;
    longint start_ps;
    int previous;
    int length;
    stop_and_drain();

    // Measure a flush with one write in flight
    push(0, make_write(2, 16'h7430, PLAIN, 2, 0));
    wait_beat(0, t);
    previous = flush_done;
    flush_req = 1;
    wait (flush_first_ps >= 0);
    start_ps = flush_first_ps;
    while (flush_done == previous) @(posedge clk_fab);
    length = int'(model.fab_index(now_ps()) - model.fab_index(start_ps));
    progress($sformatf("reset_flush_sweep: a flush takes %0d clk_fab cycles from the first sample of atb_afvalid", length));
    wait_quiet(16);

    for (int d = 0; d < length; d++) begin
      progress($sformatf("reset_flush_sweep: fab_rst_n %0d cycles into a flush", d));
      push(d % 4, make_write(pick(0, 15), 16'h7440 + 16'(d), PLAIN, 2, 0));
      wait_beat(d % 4, t);
      fab_wait(2);
      previous = flush_done;
      flush_req = 1;
      wait (flush_first_ps >= 0);
      wait_until(model.fab_edge_ps(model.fab_index(flush_first_ps) + d) + pick(50, 850));
      if (flush_done != previous) begin
        progress("reset_flush_sweep: the flush ended before the reset");
      end else begin
        fab_reset_pulse(fab_min_ps());
        wait_flush_done(previous, 400);
        if (flush_done == previous)
          fail("reset_flush_sweep", "no atb_afready within 400 cycles of the fab_rst_n release, with atb_afvalid held");
      end
      wait_async();
      wait_quiet(16);
    end
  endtask

  // apb_rst_n in each clk_apb cycle of an image transfer, with tracing enabled on the clk_fab side. Writes
  // during the reset follow the old copy, and once the reset image has arrived tracing stops, STATUS.SYNCED
  // is set, and CTRL and MASTER_EN1 read their reset values.
  task automatic test_reset_apb_image();
    int first;
    int last;
    stop_and_drain(24);
    for (int d = 0; d < 8; d++) begin
      progress($sformatf("reset_apb_image: apb_rst_n %0d clk_apb cycles after a MASTER_EN0 write", d));
      apb_write(MASTER_EN1, '1);
      apb_write(CTRL, 32'd1);
      settle();
      start_image_transfer(d, 32'h3C3C_3C3C);
      first = model.entries.size();
      push(2, make_write(pick(0, 15), 16'h7500 + 16'(d), PLAIN, 2, 0));
      push(3, make_write(pick(0, 15), 16'h7510 + 16'(d), MARKED, 3, 0));
      apb_reset_pulse(apb_min_ps());
      apb_wait(26);
      last = model.entries.size();
      for (int k = 0; k < 4; k++) push(k, make_write(pick(0, 15), 16'h7520 + 16'(d), pick(0, 2), 2, 0));
      apb_wait(14);
      apb_check(CTRL);
      apb_check(STATUS);
      apb_check(MASTER_EN1);
      drain_and_check(first, "reset_apb_image", {32'hFFFF_FFFF, 32'd0}, last);
    end
    configure(1, '1);
  endtask

  // clus_rst_n while the crossing FIFOs hold beats that wait for the image after a fabric reset: that port's
  // beats are lost, the other ports' beats are traced, and the port traces again
  task automatic test_reset_clus_loading();
    int first;
    stop_and_drain(24);
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("reset_clus_loading: clus_rst_n%0d while the crossing FIFOs wait for the image", k));
      first = model.entries.size();
      off_edge();
      fab_reset_pulse(fab_min_ps());
      for (int p = 0; p < 4; p++) push(p, make_burst(12, address(channel_of(p, 12, k % 2), PLAIN, 0), 3, 0, 11));
      delay_ps((6 + 3 * k) * 1000 + pick(0, 900));
      clus_reset_pulse(k, clus_min_ps(k));
      push(k, make_write(12, channel_of(k, 12, 2), STAMPED, 3, 0));
      wait_async();
      drain_and_check(first, "reset_clus_loading");
    end
  endtask

  // fab_rst_n in each of the first clk_clus cycles of a burst. Beats taken after it asserts are lost, and the
  // burst continues after the reset and ends with its response.
  task automatic test_reset_burst_sweep();
    longint t;
    int first;
    stop_and_drain(24);
    for (int d = 0; d < 4; d++) begin
      progress($sformatf("reset_burst_sweep: fab_rst_n in clk_clus cycle %0d of a burst on port %0d", d, d));
      first = model.entries.size();
      push(d, make_burst(13, address(channel_of(d, 13, 0), PLAIN, 0), 3, 0, 11));
      wait_beat(d, t);
      wait_until(t + d * clus_period_ps[d] + pick(50, 900));
      fab_reset_pulse(fab_min_ps());
      wait_async();
      drain_and_check(first, "reset_burst_sweep");
    end
  endtask

  // fab_rst_n of minimum length between two rising edges of a slow clk_clus (DVFS), with every port idle.
  // The port's writes before it are traced once, none of them comes out again after the ASYNC, and the
  // writes after it are traced once each. The reset is placed early in the gap in some rounds, so that
  // the clk_fab side has loaded the image before the next clk_clus edge clears the write side.
  task automatic test_reset_slow_cluster();
    int ports [6] = '{0, 0, 0, 1, 2, 3};
    longint periods [6] = '{50000, 50000, 15200, 25000, 15200, 40000};
    int placements [6] = '{2, 50, 50, 5, 20, 95};
    stm_request r;
    logic [39:0] a;
    int k;
    int first;
    int delivered;
    int edges;
    int writes;
    longint slack;
    stop_and_drain(24);
    configure(1, '1);
    for (int round = 0; round < 6; round++) begin
      k = ports[round];
      clus_period_ps[k] = periods[round];
      repeat (2) @(posedge clk_clus[k]);
      progress($sformatf("reset_slow_cluster: clk_clus%0d at %0d ps, writes before fab_rst_n", k, clus_period_ps[k]));

      // Trace writes of the port
      first = model.entries.size();
      if (round == 0) begin
        r = make_burst(8'h03, 40'h00_0012_3400, 2, 1, 0);
        r.data[0][31:0] = 32'h1122_3344;
        push(k, r);
      end else begin
        for (int i = 0; i < round + 1; i++)
          push(k, make_write(i, channel_of(k, i, round % 3), i % 3, 2 + i % 2, i / 2 % 2));
        a = address(channel_of(k, 9, round % 3), PLAIN, 0);
        push(k, make_burst(9, a, 3, 0, 3));
      end
      wait_quiet(24);
      model.decode(1);
      check_delivered(first, "reset_slow_cluster");
      delivered = model.delivered;

      // Assert fab_rst_n between two clk_clus edges
      @(posedge clk_clus[k]);
      slack = clus_period_ps[k] - fab_min_ps();
      delay_ps(20 + (slack - 40) * placements[round] / 100);
      edges = clus_edges[k];
      progress($sformatf("reset_slow_cluster: fab_rst_n %0d ps after a clk_clus%0d edge", now_ps() - clus_rise_ps[k], k));
      fab_reset_pulse(fab_min_ps());
      if (clus_edges[k] != edges)
        fail("reset_slow_cluster", $sformatf("clk_clus%0d rose while fab_rst_n was asserted", k));

      // Write again at once after the release in odd rounds, after the ASYNC in even ones
      first = model.entries.size();
      writes = 3;
      if (round % 2 == 0) begin
        wait_async();
        repeat (3) @(posedge clk_clus[k]);
      end
      for (int i = 0; i < writes; i++)
        push(k, make_write(4 + i, channel_of(k, 4 + i, (round + i) % 3), STAMPED, 2 + i % 2, 0));
      wait_async();
      wait_quiet(24);
      model.decode(1);
      check_delivered(first, "reset_slow_cluster");
      if (model.delivered - delivered != writes)
        fail("reset_slow_cluster", $sformatf("%0d writes decoded after fab_rst_n on clk_clus%0d at %0d ps, %0d were made after it",
                                             model.delivered - delivered, k, clus_period_ps[k], writes));
      clus_period_ps[k] = 1000;
    end
  endtask

  // fab_rst_n of minimum length in mid-burst while awready and wready are high, at several clk_clus
  // periods and at phases across a clk_clus cycle. Each burst ends with exactly one OKAY response, and the
  // bursts after the reset are traced. The AXI outputs are judged by the port blocks' edge check.
  task automatic test_reset_readies();
    longint periods [5] = '{1000, 1000, 1250, 2900, 20000};
    logic [39:0] a;
    longint t;
    longint offset;
    int k;
    int id;
    int first;
    int later;
    int responses;
    stop_and_drain(24);
    configure(1, '1);
    for (int round = 0; round < 5; round++) begin
      k = round % 4;
      clus_period_ps[k] = periods[round];
      repeat (2) @(posedge clk_clus[k]);
      progress($sformatf("reset_readies: clk_clus%0d at %0d ps, fab_rst_n across a 4-beat burst", k, clus_period_ps[k]));
      for (int phase = 0; phase < 10; phase++) begin
        first = model.entries.size();
        responses = model.responses[k];
        a = address(channel_of(k, phase, round % 3), PLAIN, 0);
        a[4:0] = 5'd0;
        push(k, make_burst(8'h30 + 8'(phase), a, 2, 1, 3));
        wait_beat(k, t);

        // Step from 1 ps after the first beat's edge to 1 ps before the next one
        offset = 1 + (clus_period_ps[k] - 2) * phase / 9;
        wait_until(t + offset);
        progress($sformatf("reset_readies: fab_rst_n %0d ps after the clk_clus%0d edge of the first beat", offset, k));
        if (readies[k] !== 2'b11)
          fail("reset_readies", $sformatf("port %0d: awready and wready %b before fab_rst_n, both high are due in mid-burst",
                                          k, readies[k]));
        fab_reset_pulse(fab_min_ps());
        wait_axi_idle();
        if (model.responses[k] - responses != 1)
          fail("reset_readies", $sformatf("port %0d: %0d responses to a burst across fab_rst_n", k, model.responses[k] - responses));
        wait_async();

        // Check that later bursts are traced, from another master, so that a fault in the burst
        // across the reset is not reported again for them
        later = model.entries.size();
        id = (phase + 10) % 16;
        push(k, make_burst(8'h40 + 8'(id), address(channel_of(k, id, 0), MARKED, 1), 2, 0, 3));
        push(k, make_write(8'h50 + 8'(id), channel_of(k, id, 1), STAMPED, 3, 0));
        wait_quiet(24);
        model.decode(1);
        if (model.responses[k] - responses != 3)
          fail("reset_readies", $sformatf("port %0d: %0d responses to three bursts", k, model.responses[k] - responses));
        check_delivered(later, "reset_readies");
        check_resumed(first, "reset_readies", {48'd0, 16'hFFFF} << (16 * k));
      end
      clus_period_ps[k] = 1000;
    end
  endtask

  // Scan capture steps

  // Step 400 ps past a clk_fab edge
  task automatic off_grid();
    @(posedge clk_fab);
    delay_ps(400);
  endtask

  // Count clk_clus edges from the clus_rst_nK release to a W handshake. The driver offers the write from
  // the first edge after the release, the earliest that AXI allows.
  task automatic clus_release_edges(int k, int channel, output int edges);
    int start;
    int previous;
    set_clus_reset(k, 1);
    delay_ps(clus_min_ps(k));
    @(posedge clk_clus[k]);
    delay_ps(400);
    set_clus_reset(k, 0);
    start = clus_edges[k];
    previous = w_count[k];
    push(k, make_write(pick(0, 15), channel, pick(0, 3), 2, pick(0, 1)));
    wait (w_count[k] != previous);
    edges = clus_edges[k] - start;
  endtask

  // Count clk_apb edges from the apb_rst_n release to the end of a CTRL read started at once
  task automatic apb_release_edges(output int edges);
    int start;
    logic [31:0] value;
    set_apb_reset(1);
    delay_ps(apb_min_ps());
    @(posedge clk_apb);
    delay_ps(400);
    set_apb_reset(0);
    start = apb_edges;
    apb_read(CTRL, value);
    edges = apb_edges - start;
  endtask

  // Hold the clock inputs low, then raise scan_mode and start scan_clk. The 8 cycles let clk_apb end its
  // cycle first.
  task automatic enter_scan_capture();
    progress("scan_capture: functional clocks held low, scan_mode raised, scan_clk started");
    scan_capture = 1;
    fab_wait(8);
    scan_mode = 1'b1;
    scan_clock_on = 1;
    fab_wait(4);
  endtask

  // Leave scan mode under every reset. The fabric reset clears the clock divider on scan_clk edges, so
  // atb_clk stays low when the ATB clock mux returns to the divider.
  task automatic leave_scan_capture();
    progress("scan_capture: every reset asserted, scan_clk stopped, scan_mode lowered, functional clocks restarted");
    off_grid();
    set_fab_reset(1);
    set_apb_reset(1);
    for (int p = 0; p < 4; p++) set_clus_reset(p, 1);
    fab_wait(20);
    scan_clock_on = 0;
    fab_wait(2);
    scan_mode = 1'b0;
    scan_capture = 0;
    fab_wait(8);
    delay_ps(apb_min_ps());
    for (int p = 0; p < 4; p++) begin
      off_edge();
      set_clus_reset(p, 0);
    end
    off_edge();
    set_fab_reset(0);
    off_edge();
    set_apb_reset(0);
    wait_async();
    configure(1, '1);
  endtask

  // Scan capture (scan_mode 1, scan_en 0): traffic on scan_clk against the model, and each reset with an
  // access in the first cycle after it. A release in scan mode must act two edges earlier than in
  // functional mode, the two stages of a reset synchronizer. The interface defines no transfer across
  // the mode change, so the block is idle at each change.
  task automatic test_scan_capture();
    int first;
    int edges;
    int clus_edges_func;
    int apb_edges_func;
    stop_and_drain(24);
    configure(1, '1);

    // Measure the functional release
    progress("scan_capture: functional release of clus_rst_n0 and apb_rst_n for comparison");
    clus_release_edges(0, channel_of(0, 1, 0), clus_edges_func);
    apb_release_edges(apb_edges_func);
    progress($sformatf("scan_capture: functional mode takes a write %0d clk_clus edges and ends a read %0d clk_apb edges after the release",
                       clus_edges_func, apb_edges_func));
    wait_quiet(24);
    configure(1, '1);

    enter_scan_capture();
    calibrate_trigger();
    trig_exact = 1;

    // Trace every master and flush

    progress("scan_capture: writes from every master on scan_clk, checked against the model");
    first = model.entries.size();
    write_every_master();
    for (int k = 0; k < 4; k++) begin
      push(k, make_burst(pick(0, 15), address(channel_of(k, 2, 2), PLAIN, 0), 3, 1, 7));
      push(k, make_write(pick(0, 15), fresh_channel(), FLAG, 2, 0));
    end
    wait_axi_idle();
    flush_and_wait();
    drain_and_check(first, "scan_capture");

    // Release each cluster reset
    first = model.entries.size();
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("scan_capture: clus_rst_n%0d with a write in the first scan_clk cycle after it", k));
      clus_release_edges(k, channel_of(k, 3, k % 3), edges);
      if (edges != clus_edges_func - 2)
        fail("scan_capture", $sformatf("port %0d took the write %0d scan_clk edges after clus_rst_n%0d rose, %0d in functional mode",
                               k, edges, k, clus_edges_func));
      wait_quiet(24);
    end
    drain_and_check(first, "scan_capture");

    // A fabric reset released in scan mode raises the ATB enable on a clk_atb edge, which an assertion in
    // the RTL's ATB master forbids, and the run stops there. The step therefore runs only with
    // +scan_fab_reset. The reset reaches the port through the register stage after the bypassed
    // synchronizer, so the port takes the write one edge later than after a cluster reset.
    if ($test$plusargs("scan_fab_reset")) begin
      int start;
      int previous;
      progress("scan_capture: fab_rst_n with writes, a configuration write and a STATUS read in the first cycle after it");
      first = model.entries.size();
      set_fab_reset(1);
      delay_ps(fab_min_ps());
      off_grid();
      set_fab_reset(0);
      start = clus_edges[1];
      previous = w_count[1];
      for (int k = 0; k < 4; k++) push(k, make_burst(pick(0, 15), address(channel_of(k, 4, 0), MARKED, 0), 3, 0, 9));
      apb_write(TRIG0 + 12'd8, random32());
      apb_check(STATUS);
      wait (w_count[1] != previous);
      edges = clus_edges[1] - start;
      if (edges != clus_edges_func - 1)
        fail("scan_capture", $sformatf("port 1 took a write %0d scan_clk edges after fab_rst_n rose, %0d are due", edges, clus_edges_func - 1));
      wait_async();
      drain_and_check(first, "scan_capture");
    end

    // Release the APB reset
    progress("scan_capture: apb_rst_n with a read in the first scan_clk cycle after it");
    apb_release_edges(edges);
    if (edges != apb_edges_func - 2)
      fail("scan_capture", $sformatf("a CTRL read right after apb_rst_n rose ended %0d scan_clk edges after it, %0d clk_apb edges in functional mode",
                             edges, apb_edges_func));
    read_all();

    // The model gives the reset image 24 clk_apb cycles of 5 ns to arrive, and takes a configuration
    // written within them as overwritten, so the configuration waits that long
    fab_wait(140);
    configure(1, '1);
    fab_wait(70);
    first = model.entries.size();
    write_every_port(channel_of(0, 5, 0));
    drain_and_check(first, "scan_capture");

    // Trace again in functional mode
    leave_scan_capture();
    trig_exact = 0;
    progress("scan_capture: functional traffic after scan mode");
    first = model.entries.size();
    write_every_port(channel_of(0, 6, 0));
    drain_and_check(first, "scan_capture");
  endtask

  // Run each test in a process of its own. Verilator inlines every task into the process that calls
  // it, and with all tests in one process the bench's C++ took about 20 minutes to compile.
  initial begin : main
    deadline_ns = 400000.0;
    start_run();
    case (test)
      "directed": fork test_directed(); join
      "latency": fork test_latency(); join
      "workload": fork test_workload(); join
      "overflow": fork test_overflow(); join
      "flush": fork test_flush(); join
      "trigger": fork test_trigger(); join
      "apb": fork test_apb(); join
      "reset_alone": begin
        fork test_reset_alone(); join
        fork test_reset_first_access(); join
        fork test_reset_marker(); join
      end
      "reset_min": begin
        fork test_reset_min(); join
        fork test_reset_together(); join
        fork test_reset_apb_image(); join
        fork test_reset_clus_loading(); join
        fork test_reset_burst_sweep(); join
      end
      "reset_align": begin
        fork test_reset_align(); join
        fork test_reset_atb_sweep(); join
        fork test_reset_flush_sweep(); join
        fork test_reset_slow_cluster(); join
        fork test_reset_readies(); join
      end
      "reset_slow_cluster": fork test_reset_slow_cluster(); join
      "reset_readies": fork test_reset_readies(); join
      "random": fork test_random(); join
      "scan_capture": fork test_scan_capture(); join
      default: fail("bench", $sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
