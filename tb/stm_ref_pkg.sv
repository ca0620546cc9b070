// Kunzum-STM reference model

package stm_ref_pkg;

  localparam int MASTERS = 64;
  localparam int PORTS = 4;

  // Packet types from addr[4:3]
  localparam int PLAIN = 0;
  localparam int MARKED = 1;
  localparam int STAMPED = 2;
  localparam int FLAG = 3;

  // Fates of an expected write
  localparam int PENDING = 0;
  localparam int DELIVERED = 1;
  localparam int LOST = 2;
  localparam int RESET_LOST = 3;
  localparam int DISCARDED = 4;
  localparam int ABSENT = 5;

  localparam logic [31:0] ID_VALUE = 32'h53544D01;
  localparam int ATB_LATENCY_LIMIT = 16;
  localparam int TRIGGER_LATENCY_LIMIT = 6;

  // Failure reporting
  int errors = 0;
  int max_errors = 5;

  function automatic void fail(string check, string text);
    errors++;
    $display("ERROR at %0.3f ns, %s: %s", $realtime, check, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void progress(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // Take $realtime through a variable: Verilator 5 truncates it to whole units inside a cast
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Random numbers (xorshift64), seeded from the run's plusargs
  longint unsigned rng = 64'h2545F4914F6CDD1D;
  int unsigned word_count = 0;

  function automatic void seed_random(longint unsigned value);
    rng = value * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    if (rng == 0) rng = 1;
  endfunction

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(random32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Distinct 32-bit data words, so that every write can be told apart
  function automatic logic [31:0] unique_word();
    word_count++;
    return word_count * 32'h9E3779B1;
  endfunction

  // Configuration as the clk_fab side uses it
  typedef struct packed {
    logic [3:0] trig_en;
    logic [3:0][31:0] trig;
    logic [63:0] master_en;
    logic [6:0] traceid;
    logic enable;
  } cfg_t;

  function automatic cfg_t reset_cfg();
    cfg_t c;
    c = '0;
    c.traceid = 7'h01;
    return c;
  endfunction

  function automatic string type_name(int ptype, bit wide);
    case (ptype)
      PLAIN: return wide ? "D64" : "D32";
      MARKED: return wide ? "D64M" : "D32M";
      STAMPED: return wide ? "D64TS" : "D32TS";
      default: return "FLAG_TS";
    endcase
  endfunction

  // Beat address by the AXI4 burst rules
  function automatic logic [39:0] beat_address(logic [39:0] addr, int len, int size, int burst, int beat);
    longint unsigned bytes;
    longint unsigned wrap;
    longint unsigned lower;
    longint unsigned start;
    bytes = 64'd1 << size;
    start = {24'd0, addr};
    if (burst == 0) return addr;
    if (burst == 1) return 40'(start + beat * bytes);
    wrap = (len + 1) * bytes;
    lower = start & ~(wrap - 1);
    return 40'(lower + ((start - lower + beat * bytes) % wrap));
  endfunction

  // One AXI burst as the bench drives it
  class stm_request;
    logic [7:0] id;
    logic [39:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [63:0] data[$];
    logic [7:0] strb[$];
    bit last[$];
    int aw_delay;
    int w_delay;
    int gap;

    function new();
      id = 0;
      addr = 0;
      len = 0;
      size = 2;
      burst = 1;
      aw_delay = 0;
      w_delay = 0;
      gap = 0;
    endfunction

    // Fill the beats with distinct data, full strobes and a correct wlast
    function void fill();
      data.delete();
      strb.delete();
      last.delete();
      for (int i = 0; i <= int'(len); i++) begin
        data.push_back({unique_word(), unique_word()});
        strb.push_back(8'hFF);
        last.push_back(i == int'(len));
      end
    endfunction

    // Clear the strobes of inactive lanes on some beats, which must change nothing
    function void loose_strobes();
      for (int i = 0; i <= int'(len); i++) begin
        logic [39:0] a;
        a = beat_address(addr, len, size, burst, i);
        if (size == 2) strb[i] = a[2] ? {4'hF, 4'(random32())} : {4'(random32()), 4'hF};
      end
    endfunction
  endclass

  // One AXI burst as the slave sees it
  class stm_burst;
    int port;
    logic [7:0] id;
    logic [39:0] addr;
    int len;
    int size;
    int burst;
    bit bad;
    int beats;

    function new();
      port = 0;
      id = 0;
      addr = 0;
      len = 0;
      size = 0;
      burst = 0;
      bad = 0;
      beats = 0;
    endfunction
  endclass

  // One write that the stream must carry
  class stm_entry;
    int master;
    int port;
    int channel;
    int ptype;
    bit wide;
    logic [63:0] data;
    longint t_w;
    longint exit_lo;
    longint exit_hi;
    int epoch;
    bit droppable;
    bit gone;
    bit isolated;
    int state;
    longint resolved;
    bit trig_known;
    bit trig_certain;
    logic [3:0] trig_mask;
    logic [3:0] trig_seen;

    function new();
      master = 0;
      port = 0;
      channel = 0;
      ptype = 0;
      wide = 0;
      data = 0;
      t_w = 0;
      exit_lo = 0;
      exit_hi = 0;
      epoch = 0;
      droppable = 0;
      gone = 0;
      isolated = 1;
      state = PENDING;
      resolved = -1;
      trig_known = 0;
      trig_certain = 0;
      trig_mask = 0;
      trig_seen = 0;
    endfunction

    function string text();
      if (ptype == FLAG) return $sformatf("FLAG_TS on channel 0x%04h", channel);
      if (wide) return $sformatf("%s 0x%016h on channel 0x%04h", type_name(ptype, wide), data, channel);
      return $sformatf("%s 0x%08h on channel 0x%04h", type_name(ptype, wide), data[31:0], channel);
    endfunction
  endclass

  class stm_model;
    // Time base
    longint fab_t0_ps;
    longint fab_period_fs;
    longint apb_period_ps;
    longint unsigned ts_at[$];

    // APB registers and the clk_fab copy
    cfg_t regs;
    cfg_t win_cfg[$];
    longint win_lo[$];
    longint win_hi[$];
    longint changed_ps;

    // Resets
    int fab_epoch;
    bit fab_low;
    longint fab_assert_ps;
    longint fab_release_ps;
    longint port_taken_ps [PORTS];
    int port_edges [PORTS];
    int port_epoch [PORTS];
    bit apb_low;
    longint apb_assert_ps;
    longint apb_release_ps;

    // AXI slaves
    stm_burst aw_q[PORTS][$];
    logic [63:0] wq_data[PORTS][$];
    logic [7:0] wq_strb[PORTS][$];
    bit wq_last[PORTS][$];
    longint wq_t[PORTS][$];
    stm_burst resp_q[PORTS][$];
    bit b_wait[PORTS];
    logic [9:0] b_held[PORTS];
    int beats_taken[PORTS];
    int responses[PORTS];
    int slverr_count;
    int max_held[PORTS];
    longint last_beat_ps[PORTS];
    bit clus_low[PORTS];
    bit verbose;

    // Expected writes
    stm_entry pend[MASTERS][$];
    stm_entry entries[$];
    stm_entry trig_q[$];
    int ovf_pending[MASTERS];
    longint ovf_nibble[MASTERS];
    longint ovf_accept[MASTERS];
    longint unsigned last_ts[MASTERS];
    bit last_ts_ok[MASTERS];
    bit broken[MASTERS];

    // Stream reader
    byte unsigned nib[$];
    longint nib_base;
    longint nib_total;
    longint async_at[$];
    int f_run;
    longint beat_first[$];
    int beat_count[$];
    longint beat_launch[$];
    longint beat_accept[$];
    bit synced;
    bit told_unsynced;
    int current;
    int chan[MASTERS];
    bit chan_ok[MASTERS];
    longint unsigned stamp[MASTERS];
    bit stamp_ok[MASTERS];
    bit resync_chan[MASTERS];
    bit resync_ts[MASTERS];
    bit c16_open[MASTERS];
    bit first_after_ovf[MASTERS];

    // Counts
    int asyncs;
    int truncated;
    int delivered;
    int lost;
    int ovfs;
    int discarded;
    int beats;
    int nulls;
    int after_ovf_type[4];
    int ts_count_seen[11];
    int ovf_by_master[MASTERS];

    // Flush acknowledges
    longint flush_edge[$];
    longint flush_nibbles[$];
    int flush_epoch[$];

    // Figures
    bit measure_latency;
    int latency_max;
    int latency_count;
    longint window_lo;
    longint window_hi;
    int window_count;
    int trig_latency;
    int trig_slack;

    // Master of each decoded write, while a test asks for the order
    bit keep_order;
    int order[$];

    function new();
      fab_t0_ps = 2000;
      fab_period_fs = 937500;
      apb_period_ps = 5000;
      regs = reset_cfg();
      changed_ps = -1;
      fab_epoch = 0;
      fab_low = 0;
      fab_assert_ps = -1;
      fab_release_ps = -1;
      for (int k = 0; k < PORTS; k++) begin
        port_taken_ps[k] = -1;
        port_edges[k] = 0;
        port_epoch[k] = 0;
      end
      apb_low = 0;
      apb_assert_ps = -1;
      apb_release_ps = -1;
      slverr_count = 0;
      for (int k = 0; k < PORTS; k++) begin
        b_wait[k] = 0;
        b_held[k] = 0;
        beats_taken[k] = 0;
        responses[k] = 0;
        max_held[k] = 0;
        last_beat_ps[k] = -1000000;
        clus_low[k] = 0;
      end
      verbose = 0;
      for (int m = 0; m < MASTERS; m++) begin
        ovf_pending[m] = 0;
        ovf_nibble[m] = -1;
        ovf_accept[m] = -1;
        last_ts[m] = 0;
        last_ts_ok[m] = 0;
        ovf_by_master[m] = 0;
        broken[m] = 0;
      end
      nib_base = 0;
      nib_total = 0;
      f_run = 0;
      synced = 0;
      told_unsynced = 0;
      clear_reader();
      asyncs = 0;
      truncated = 0;
      delivered = 0;
      lost = 0;
      ovfs = 0;
      discarded = 0;
      beats = 0;
      nulls = 0;
      for (int i = 0; i < 4; i++) after_ovf_type[i] = 0;
      for (int i = 0; i < 11; i++) ts_count_seen[i] = 0;
      measure_latency = 0;
      latency_max = -1;
      latency_count = 0;
      window_lo = -1;
      window_hi = -1;
      window_count = 0;
      trig_latency = -1;
      trig_slack = 16;
      keep_order = 0;
    endfunction

    // Time base

    function longint fab_edge_ps(longint n);
      return fab_t0_ps + (n * fab_period_fs + 500) / 1000;
    endfunction

    function longint fab_fall_ps(longint n);
      return fab_t0_ps + ((2 * n + 1) * fab_period_fs / 2 + 500) / 1000;
    endfunction

    function longint fab_ps();
      return (fab_period_fs + 500) / 1000;
    endfunction

    // Index of the last clk_fab rising edge at or before t
    function longint fab_index(longint t);
      longint n;
      if (t < fab_t0_ps) return -1;
      n = ((t - fab_t0_ps) * 1000) / fab_period_fs;
      while (n > 0 && fab_edge_ps(n) > t) n--;
      while (fab_edge_ps(n + 1) <= t) n++;
      return n;
    endfunction

    function longint unsigned ts_of(longint n);
      if (ts_at.size() == 0) return 0;
      if (n < 0) return ts_at[0];
      if (n >= ts_at.size()) return ts_at[ts_at.size() - 1];
      return ts_at[n];
    endfunction

    // Configuration history

    function void add_window(longint lo, longint hi);
      win_lo.push_back(lo);
      win_hi.push_back(hi);
      win_cfg.push_back(regs);
    endfunction

    // Setting on clk_fab at time t; returns 0 where it may be changing
    function bit cfg_at(longint t, output cfg_t c);
      longint best;
      bit certain;
      c = reset_cfg();
      best = -1;
      certain = 1;
      for (int i = 0; i < win_lo.size(); i++) begin
        if (t >= win_lo[i] && t <= win_hi[i]) certain = 0;
        else if (win_hi[i] < t && win_hi[i] >= best) begin
          best = win_hi[i];
          c = win_cfg[i];
        end
      end
      return certain;
    endfunction

    // Whether an entry is traced: 0 discarded, 1 traced, 2 either
    function int fate(stm_entry e);
      cfg_t a;
      cfg_t b;
      bit ca;
      bit cb;
      bit on_a;
      bit on_b;
      ca = cfg_at(fab_edge_ps(e.exit_lo - 1), a);
      cb = cfg_at(fab_edge_ps(e.exit_hi + trig_slack + 3), b);
      on_a = a.enable && a.master_en[e.master];
      on_b = b.enable && b.master_en[e.master];
      if (!ca || !cb || on_a != on_b) return 2;
      return on_a ? 1 : 0;
    endfunction

    // APB registers

    // 0 unmapped, 1 configuration, 2 read-only
    function int reg_kind(int index);
      case (index)
        0, 2, 4, 5, 8, 9, 10, 11, 12: return 1;
        1, 63: return 2;
        default: return 0;
      endcase
    endfunction

    function logic [31:0] reg_value(int index);
      case (index)
        0: return {31'd0, regs.enable};
        2: return {25'd0, regs.traceid};
        4: return regs.master_en[31:0];
        5: return regs.master_en[63:32];
        8: return regs.trig[0];
        9: return regs.trig[1];
        10: return regs.trig[2];
        11: return regs.trig[3];
        12: return {28'd0, regs.trig_en};
        63: return ID_VALUE;
        default: return 0;
      endcase
    endfunction

    function void write_reg(int index, logic [31:0] value);
      case (index)
        0: regs.enable = value[0];
        2: regs.traceid = value[6:0];
        4: regs.master_en[31:0] = value;
        5: regs.master_en[63:32] = value;
        8: regs.trig[0] = value;
        9: regs.trig[1] = value;
        10: regs.trig[2] = value;
        11: regs.trig[3] = value;
        12: regs.trig_en = value[3:0];
        default: ;
      endcase
    endfunction

    // STATUS.FABRST over [t1, t2]: 1 set, 0 clear, 2 either
    function int fabrst_state(longint t1, longint t2);
      if (fab_low && fab_assert_ps >= 0 && fab_assert_ps + 4 * apb_period_ps <= t1) return 1;
      if (!fab_low && fab_release_ps >= 0 && fab_release_ps + 8 * apb_period_ps <= t1) return 0;
      return 2;
    endfunction

    // Whether an access starts close enough to a reset for wait states
    function bit near_reset(longint t, bit write);
      if (apb_release_ps >= 0 && t < apb_release_ps + 6 * apb_period_ps) return 1;
      if (!write) return 0;
      if (fab_low) return 1;
      if (fab_release_ps >= 0 && t < fab_release_ps + 40 * apb_period_ps) return 1;
      return 0;
    endfunction

    // Check one completed APB access and follow its effect
    function void apb_done(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata, bit err,
                           int waits, longint t_access, longint t_done);
      int index;
      int kind;
      string what;
      bit lenient;
      cfg_t previous;
      index = int'(addr[11:2]);
      kind = reg_kind(index);
      what = $sformatf("%s of 0x%03h", write ? "write" : "read", addr);
      lenient = near_reset(t_access, write);
      if (write) begin
        if (kind == 1) begin
          int fabrst;
          fabrst = fabrst_state(t_access, t_done);
          if (fabrst == 1 && !err) fail("apb", {what, " while the clk_fab domain is in reset ended without PSLVERR"});
          if (fabrst == 0 && err) fail("apb", {what, " ended with PSLVERR"});
          if (waits > (lenient ? 16 : 8)) fail("apb", $sformatf("%s waited %0d cycles", what, waits));
          if (!err) begin
            previous = regs;
            write_reg(index, wdata);
            if (regs != previous) changed_ps = t_done;
            add_window(t_access - apb_period_ps, t_done + 12 * apb_period_ps);
          end
        end else if (!err) begin
          fail("apb", {what, " to a read-only or unmapped address ended without PSLVERR"});
        end
      end else begin
        if (waits > 0 && !lenient) fail("apb", $sformatf("%s took %0d wait states", what, waits));
        if (kind == 0) begin
          if (!err) fail("apb", {what, " of an unmapped address ended without PSLVERR"});
        end else begin
          if (err) fail("apb", {what, " ended with PSLVERR"});
          if (index == 1) status_check(rdata, t_access, t_done);
          else if (rdata != reg_value(index))
            fail("apb", $sformatf("%s returned 0x%08h, expected 0x%08h", what, rdata, reg_value(index)));
        end
      end
    endfunction

    function void status_check(logic [31:0] value, longint t_access, longint t_done);
      int fabrst;
      bit quiet;
      if (value[31:2] != 0) fail("apb", $sformatf("STATUS reserved bits read 0x%08h", value));
      fabrst = fabrst_state(t_access, t_done);
      if (fabrst != 2 && value[1] != fabrst[0])
        fail("apb", $sformatf("STATUS.FABRST is %0b, expected %0d", value[1], fabrst));

      // Check SYNCED right after a change and once everything has settled
      if (changed_ps >= 0 && t_done - changed_ps <= 2 * apb_period_ps + 100 && value[0])
        fail("apb", "STATUS.SYNCED is 1 in the access right after a configuration change");
      quiet = !fab_low && fab_release_ps >= 0 && t_access > fab_release_ps + 40 * apb_period_ps
              && !apb_low && (apb_release_ps < 0 || t_access > apb_release_ps + 40 * apb_period_ps);
      for (int i = 0; i < win_hi.size(); i++)
        if (t_access <= win_hi[i] + 4 * apb_period_ps) quiet = 0;
      if (quiet && !value[0]) fail("apb", "STATUS.SYNCED is 0 with no transfer in progress");
    endfunction

    function void apb_reset(bit low, longint t);
      longint lo;
      if (low) begin
        apb_low = 1;
        apb_assert_ps = t;
        regs = reset_cfg();
      end else begin
        apb_low = 0;
        apb_release_ps = t;
        lo = t;
        // An image already on its way may still land while the reset is asserted
        if (win_hi.size() > 0 && win_hi[win_hi.size() - 1] > apb_assert_ps) lo = win_lo[win_lo.size() - 1];
        add_window(lo, t + 24 * apb_period_ps);
      end
    endfunction

    // A port takes a fabric reset on its second clk_clus edge after the reset reaches it, one clk_fab
    // edge after fab_rst_n falls, also where that edge comes after the reset has ended
    function void clus_edge(int k, longint t);
      if (fab_epoch == 0 || port_epoch[k] == fab_epoch) return;
      if (t <= fab_edge_ps(fab_index(fab_assert_ps) + 1)) return;
      port_edges[k]++;
      if (port_edges[k] == 2) begin
        port_taken_ps[k] = t;
        port_epoch[k] = fab_epoch;
        port_edges[k] = 0;
      end
    endfunction

    function void fab_reset(bit low, longint t);
      if (low) begin
        fab_low = 1;
        fab_assert_ps = t;
        fab_epoch++;
      end else begin
        fab_low = 0;
        fab_release_ps = t;
      end
    endfunction

    // AXI slaves

    function void axi_aw(int k, logic [7:0] id, logic [39:0] addr, logic [7:0] len, logic [2:0] size,
                         logic [1:0] burst, longint t);
      stm_burst b;
      b = new();
      b.port = k;
      b.id = id;
      b.addr = addr;
      b.len = int'(len);
      b.size = int'(size);
      b.burst = int'(burst);
      if (size != 2 && size != 3) b.bad = 1;
      if (burst == 3) b.bad = 1;
      if (burst == 2 && !(len == 1 || len == 3 || len == 7 || len == 15)) b.bad = 1;
      if (size == 2 && addr[1:0] != 0) b.bad = 1;
      if (size == 3 && addr[2:0] != 0) b.bad = 1;
      aw_q[k].push_back(b);
      axi_match(k);
    endfunction

    function void axi_w(int k, logic [63:0] data, logic [7:0] strb, bit last, longint t);
      wq_data[k].push_back(data);
      wq_strb[k].push_back(strb);
      wq_last[k].push_back(last);
      wq_t[k].push_back(t);
      beats_taken[k]++;
      axi_match(k);
    endfunction

    function void axi_match(int k);
      stm_burst b;
      while (aw_q[k].size() > 0 && wq_t[k].size() > 0) begin
        b = aw_q[k][0];
        axi_beat(k, b, wq_data[k].pop_front(), wq_strb[k].pop_front(), wq_last[k].pop_front(), wq_t[k].pop_front());
        if (b.beats == b.len + 1) begin
          void'(aw_q[k].pop_front());
          resp_q[k].push_back(b);
          if (b.bad) slverr_count++;
          if (resp_q[k].size() > max_held[k]) max_held[k] = resp_q[k].size();
          if (resp_q[k].size() > 4)
            fail("axi", $sformatf("port %0d completed a fifth burst while four responses wait for bready", k));
        end
      end
    endfunction

    function void axi_beat(int k, stm_burst b, logic [63:0] data, logic [7:0] strb, bit last, longint t);
      logic [39:0] a;
      stm_entry e;
      int i;
      bit lane;
      bit isolated;
      i = b.beats;
      b.beats++;
      isolated = t - last_beat_ps[k] > trig_slack * fab_ps();
      last_beat_ps[k] = t;
      if (b.bad) return;
      a = beat_address(b.addr, b.len, b.size, b.burst, i);
      lane = a[2];

      // Find rule breaks on the beat
      if (b.size == 3 && strb != 8'hFF) b.bad = 1;
      if (b.size == 2 && !lane && strb[3:0] != 4'hF) b.bad = 1;
      if (b.size == 2 && lane && strb[7:4] != 4'hF) b.bad = 1;
      if (last != (i == b.len)) b.bad = 1;
      if (b.bad) return;

      // Add the write
      e = new();
      e.master = 16 * k + int'(b.id[3:0]);
      e.port = k;
      e.channel = int'(a[23:8]);
      e.ptype = int'(a[4:3]);
      e.wide = b.size == 3;
      e.data = e.wide ? data : {32'd0, lane ? data[63:32] : data[31:0]};
      e.t_w = t;
      e.exit_lo = fab_index(t) + 3;
      e.exit_hi = e.exit_lo;
      // Writes wait in the FIFO while the image loads after a fabric reset
      if (fab_low || fab_release_ps >= 0 && t < fab_release_ps + 100 * fab_ps()) e.exit_hi = e.exit_lo + 100;
      e.epoch = fab_epoch;
      e.isolated = isolated;
      // A beat taken while its port should be in reset has no defined fate; that is reported elsewhere.
      // A fabric reset discards every beat taken after it asserts, in its first cycles too.
      if (fab_low || clus_low[k]) e.droppable = 1;
      if (fab_low && t > fab_assert_ps) e.gone = 1;
      // The port discards every beat that it took up to the edge at which it took the fabric reset
      if (fab_epoch > 0 && t > fab_assert_ps && (port_epoch[k] != fab_epoch || t <= port_taken_ps[k])) begin
        e.droppable = 1;
        e.gone = 1;
      end
      if (verbose) progress($sformatf("expect master %0d: %s, exit edge %0d", e.master, e.text(), e.exit_lo));
      pend[e.master].push_back(e);
      entries.push_back(e);
      trig_add(e);
    endfunction

    // Check the B channel at a clk_clus edge
    function void axi_b(int k, bit valid, bit ready, logic [7:0] id, logic [1:0] resp, longint t);
      stm_burst b;
      logic [1:0] expected;
      if (!valid) begin
        if (b_wait[k]) fail("axi", $sformatf("port %0d: bvalid fell before bready", k));
        b_wait[k] = 0;
        return;
      end
      if (b_wait[k] && b_held[k] != {id, resp}) fail("axi", $sformatf("port %0d: bid or bresp changed before bready", k));
      if (resp_q[k].size() == 0) begin
        fail("axi", $sformatf("port %0d: bvalid with no completed burst (bid 0x%02h)", k, id));
        b_wait[k] = 0;
        return;
      end
      b = resp_q[k][0];
      expected = b.bad ? 2'd2 : 2'd0;
      if (id != b.id || resp != expected)
        fail("axi", $sformatf("port %0d: response bid 0x%02h bresp %0d, expected bid 0x%02h bresp %0d",
                              k, id, resp, b.id, expected));
      if (ready) begin
        void'(resp_q[k].pop_front());
        responses[k]++;
        b_wait[k] = 0;
      end else begin
        b_wait[k] = 1;
        b_held[k] = {id, resp};
      end
    endfunction

    // A cluster reset forgets the port's bursts and may lose the beats in its FIFO. The clk_fab side
    // takes the reset up to four of its edges later, so a beat whose earliest exit edge comes after
    // those is lost.
    function void clus_reset(int k, longint t);
      aw_q[k].delete();
      wq_data[k].delete();
      wq_strb[k].delete();
      wq_last[k].delete();
      wq_t[k].delete();
      resp_q[k].delete();
      b_wait[k] = 0;
      clus_low[k] = 1;
      foreach (entries[i]) begin
        if (entries[i].port == k && entries[i].state == PENDING && entries[i].t_w >= t - 40 * fab_ps()) begin
          entries[i].droppable = 1;
          if (fab_edge_ps(entries[i].exit_lo) > t + 4 * fab_ps() + 1) entries[i].gone = 1;
        end
      end
    endfunction

    function void clus_release(int k);
      clus_low[k] = 0;
    endfunction

    function int held(int k);
      return resp_q[k].size();
    endfunction

    // Triggers

    function void trig_add(stm_entry e);
      int i;
      i = trig_q.size();
      while (i > 0 && trig_q[i - 1].exit_lo > e.exit_lo) i--;
      trig_q.insert(i, e);
    endfunction

    function void trig_classify(stm_entry e);
      cfg_t a;
      cfg_t b;
      bit ca;
      bit cb;
      logic [3:0] ma;
      logic [3:0] mb;
      ca = cfg_at(fab_edge_ps(e.exit_lo - 1), a);
      cb = cfg_at(fab_edge_ps(e.exit_hi + trig_slack + 2), b);
      ma = 0;
      mb = 0;
      for (int t = 0; t < 4; t++) begin
        if (a.enable && a.master_en[e.master] && a.trig_en[t]
            && ((e.channel[15:0] & a.trig[t][31:16]) == (a.trig[t][15:0] & a.trig[t][31:16]))) ma[t] = 1;
        if (b.enable && b.master_en[e.master] && b.trig_en[t]
            && ((e.channel[15:0] & b.trig[t][31:16]) == (b.trig[t][15:0] & b.trig[t][31:16]))) mb[t] = 1;
      end
      e.trig_known = 1;
      e.trig_certain = ca && cb && ma == mb && !e.droppable && e.epoch == fab_epoch;
      e.trig_mask = (ca && cb) ? (ma | mb) : 4'hF;
    endfunction

    // Check trig_out as sampled at clk_fab edge s (launched at s - 1)
    function void trig_sample(longint s, logic [3:0] value, bit exact);
      longint c;
      longint slack;
      logic [3:0] must;
      logic [3:0] may;
      stm_entry e;
      if (trig_latency < 0) begin
        if (value != 0) fail("trigger", $sformatf("trig_out 0x%0h before any trigger was set", value));
        return;
      end
      c = s - 1 - trig_latency;
      slack = exact ? 0 : trig_slack;
      must = 0;
      may = 0;
      for (int i = 0; i < trig_q.size(); i++) begin
        e = trig_q[i];
        if (e.exit_lo > c) break;
        if (e.exit_hi + trig_slack < c) continue;
        if (!e.trig_known) trig_classify(e);
        if (e.epoch != fab_epoch) e.trig_certain = 0;
        if (!exact || !e.isolated) slack = trig_slack;
        else slack = 0;
        if (e.exit_hi + slack < c) continue;
        if (e.trig_certain && e.exit_lo == c && e.exit_hi == c && slack == 0) must = must | e.trig_mask;
        else may = may | e.trig_mask;
        e.trig_seen = e.trig_seen | (value & e.trig_mask);
      end
      if ((must & ~value) != 0)
        fail("trigger", $sformatf("trig_out 0x%0h at clk_fab edge %0d, expected bits 0x%0h high", value, s, must));
      if ((value & ~(must | may)) != 0)
        fail("trigger", $sformatf("trig_out 0x%0h at clk_fab edge %0d, only bits 0x%0h may be high", value, s, must | may));

      // Retire writes whose window has passed
      while (trig_q.size() > 0 && trig_q[0].exit_hi + trig_slack < c) begin
        e = trig_q.pop_front();
        if (!e.trig_known) trig_classify(e);
        if (e.trig_certain && e.epoch == fab_epoch && e.exit_lo == e.exit_hi && (e.trig_mask & ~e.trig_seen) != 0)
          fail("trigger", $sformatf("no pulse on trig_out bits 0x%0h for %s of master %0d",
                                    e.trig_mask & ~e.trig_seen, e.text(), e.master));
      end
    endfunction

    // Forget the writes seen while the trigger latency was measured
    function void trig_clear();
      trig_q.delete();
    endfunction

    // Stream reader

    function void clear_reader();
      current = -1;
      for (int m = 0; m < MASTERS; m++) begin
        chan[m] = 0;
        chan_ok[m] = 0;
        stamp[m] = 0;
        stamp_ok[m] = 0;
        resync_chan[m] = 0;
        resync_ts[m] = 0;
        c16_open[m] = 0;
        first_after_ovf[m] = 0;
      end
    endfunction

    // Take one accepted ATB beat
    function void push_beat(logic [127:0] data, logic [3:0] bytes, longint launch, longint accept);
      int count;
      byte unsigned v;
      count = 2 * (int'(bytes) + 1);
      beat_first.push_back(nib_total);
      beat_count.push_back(count);
      beat_launch.push_back(launch);
      beat_accept.push_back(accept);
      beats++;
      for (int j = 0; j < count; j++) begin
        v = byte'(data[4 * j +: 4]);
        nib.push_back(v);
        if (v == 15) begin
          f_run++;
        end else begin
          if (v == 0 && f_run >= 21) async_at.push_back(nib_total - 21);
          f_run = 0;
        end
        nib_total++;
      end
      decode(0);
    endfunction

    function int nibble(longint at);
      return int'(nib[at - nib_base]);
    endfunction

    function longint unsigned field(longint at, int count);
      longint unsigned value;
      value = 0;
      for (int j = count - 1; j >= 0; j--) value = (value << 4) | longint'(nibble(at + j));
      return value;
    endfunction

    function int beat_of(longint at);
      for (int b = 0; b < beat_first.size(); b++)
        if (at >= beat_first[b] && at < beat_first[b] + beat_count[b]) return b;
      return 0;
    endfunction

    function void consume(longint count);
      for (longint j = 0; j < count; j++) void'(nib.pop_front());
      nib_base += count;
      while (beat_first.size() > 1 && beat_first[0] + beat_count[0] <= nib_base) begin
        void'(beat_first.pop_front());
        void'(beat_count.pop_front());
        void'(beat_launch.pop_front());
        void'(beat_accept.pop_front());
      end
    endfunction

    // Length of the packet at `at`: 0 while unknown, -1 for a reserved code
    function int packet_length(longint at, longint avail, bit drain);
      int op;
      int n;
      op = nibble(at);
      case (op)
        0: return 1;
        1, 2: return 3;
        6: return 9;
        7: return 17;
        14: begin
          if (avail < 2) return 0;
          n = nibble(at + 1);
          return (n >= 1 && n <= 10) ? 2 + n : -2;
        end
        15: begin
          if (avail < 2) return 0;
          case (nibble(at + 1))
            3: return 6;
            6: return 10;
            7: return 18;
            10: begin
              if (avail < 11) return 0;
              n = nibble(at + 10);
              return (n >= 1 && n <= 10) ? 11 + n : -2;
            end
            11: begin
              if (avail < 19) return 0;
              n = nibble(at + 18);
              return (n >= 1 && n <= 10) ? 19 + n : -2;
            end
            15: return (avail < 22 && !drain) ? 0 : -1;
            default: return -1;
          endcase
        end
        default: return -1;
      endcase
    endfunction

    function void decode(bit drain);
      longint at;
      longint avail;
      int len;
      forever begin
        at = nib_base;
        avail = nib_total - at;
        if (avail <= 0) break;
        while (async_at.size() > 0 && async_at[0] < at) void'(async_at.pop_front());
        if (async_at.size() > 0 && async_at[0] == at) begin
          on_async(at);
          consume(22);
          continue;
        end

        // Search for ASYNC
        if (!synced) begin
          if (asyncs == 0 && !told_unsynced) fail("stream", $sformatf("nibble %0d: the stream does not begin with ASYNC", at));
          told_unsynced = 1;
          if (async_at.size() > 0) begin
            consume(async_at[0] - at);
            continue;
          end
          consume(avail > 21 ? avail - 21 : 0);
          if (drain) consume(nib_total - nib_base);
          break;
        end

        len = packet_length(at, avail, drain);
        if (len > 0 && async_at.size() > 0 && async_at[0] < at + len) begin
          on_truncated(at, async_at[0]);
          consume(async_at[0] - at);
          continue;
        end
        if (len == 0) begin
          if (drain) begin
            fail("stream", $sformatf("nibble %0d: the stream ends inside a packet", at));
            consume(avail);
          end
          break;
        end
        if (len < 0) begin
          // A packet cut by a fabric reset runs into the ASYNC after it
          if ((nibble(at) == 14 || nibble(at) == 15) && async_at.size() > 0 && async_at[0] < at + 30) begin
            on_truncated(at, async_at[0]);
            consume(async_at[0] - at);
            continue;
          end
          fail("stream", $sformatf("nibble %0d: %s %0h %0h", at,
                                   len == -2 ? "timestamp count out of range after opcode" : "reserved code",
                                   nibble(at), avail > 1 ? nibble(at + 1) : 0));
          synced = 0;
          consume(1);
          continue;
        end
        if (!drain && avail < len + 21) break;
        if (async_at.size() > 0 && async_at[0] < at + len) begin
          on_truncated(at, async_at[0]);
          consume(async_at[0] - at);
          continue;
        end
        if (avail < len) begin
          fail("stream", $sformatf("nibble %0d: the stream ends inside a packet", at));
          consume(avail);
          break;
        end
        packet(at, len);
        consume(len);
      end
    endfunction

    function void packet(longint at, int len);
      int op;
      int m;
      int b;
      op = nibble(at);
      m = current;
      case (op)
        0: begin
          b = beat_of(at);
          nulls++;
          if (at != beat_first[b] + beat_count[b] - 1)
            fail("stream", $sformatf("nibble %0d: NULL that does not end its beat", at));
        end
        1: begin
          int v;
          v = int'(field(at + 1, 2));
          if (v >= MASTERS) fail("stream", $sformatf("nibble %0d: M8 of master %0d", at, v));
          else begin
            if (v == current) fail("stream", $sformatf("nibble %0d: M8 of master %0d repeats the current master", at, v));
            current = v;
          end
        end
        2: begin
          int v;
          v = int'(field(at + 1, 2));
          if (m < 0) fail("stream", $sformatf("nibble %0d: OVF before any M8", at));
          else if (v != m) fail("stream", $sformatf("nibble %0d: OVF of master %0d while the current master is %0d", at, v, m));
          else begin
            resync_chan[m] = 1;
            resync_ts[m] = 1;
            c16_open[m] = 0;
            first_after_ovf[m] = 1;
            on_ovf(m, at);
          end
        end
        6: data_packet(at, PLAIN, 0, field(at + 1, 8), 0, 0);
        7: data_packet(at, PLAIN, 1, field(at + 1, 16), 0, 0);
        14: data_packet(at, FLAG, 0, 0, 1, at + 1);
        default: begin
          case (nibble(at + 1))
            3: channel_packet(at, int'(field(at + 2, 4)));
            6: data_packet(at, MARKED, 0, field(at + 2, 8), 0, 0);
            7: data_packet(at, MARKED, 1, field(at + 2, 16), 0, 0);
            10: data_packet(at, STAMPED, 0, field(at + 2, 8), 1, at + 10);
            default: data_packet(at, STAMPED, 1, field(at + 2, 16), 1, at + 18);
          endcase
        end
      endcase
    endfunction

    function void channel_packet(longint at, int value);
      int m;
      m = current;
      if (m < 0) begin
        fail("stream", $sformatf("nibble %0d: C16 before any M8", at));
        return;
      end
      if (c16_open[m]) fail("stream", $sformatf("nibble %0d: master %0d has two C16 with no write between", at, m));
      else if (chan_ok[m] && chan[m] == value && !resync_chan[m])
        fail("stream", $sformatf("nibble %0d: C16 0x%04h of master %0d repeats its channel", at, value, m));
      chan[m] = value;
      chan_ok[m] = 1;
      resync_chan[m] = 0;
      c16_open[m] = 1;
    endfunction

    function void data_packet(longint at, int ptype, bit wide, longint unsigned data, bit has_ts, longint ts_at_nibble);
      int m;
      int n;
      int need;
      longint unsigned value;
      longint unsigned mask;
      longint unsigned diff;
      m = current;
      if (m < 0) begin
        fail("stream", $sformatf("nibble %0d: %s before any M8", at, type_name(ptype, wide)));
        return;
      end
      if (!chan_ok[m]) fail("stream", $sformatf("nibble %0d: %s of master %0d with no channel", at, type_name(ptype, wide), m));
      if (resync_chan[m]) fail("stream", $sformatf("nibble %0d: first write of master %0d after OVF has no C16", at, m));
      if (first_after_ovf[m]) begin
        after_ovf_type[ptype]++;
        first_after_ovf[m] = 0;
      end
      c16_open[m] = 0;
      value = 0;
      if (has_ts) begin
        n = nibble(ts_at_nibble);
        ts_count_seen[n]++;
        mask = (n >= 10) ? 64'hFF_FFFF_FFFF : ((64'd1 << (4 * n)) - 1);
        value = (stamp[m] & ~mask & 64'hFF_FFFF_FFFF) | field(ts_at_nibble + 1, n);
        if (!stamp_ok[m] || resync_ts[m]) begin
          if (n != 10)
            fail("stream", $sformatf("nibble %0d: timestamp of master %0d has %0d nibbles where 10 are due after %s",
                                     at, m, n, stamp_ok[m] ? "OVF" : "ASYNC"));
        end else begin
          diff = value ^ stamp[m];
          need = 1;
          for (int j = 0; j < 10; j++) if (diff[4 * j +: 4] != 0) need = j + 1;
          if (n != need)
            fail("stream", $sformatf("nibble %0d: timestamp 0x%010h of master %0d sent with %0d nibbles, %0d are due",
                                     at, value, m, n, need));
        end
        stamp[m] = value;
        stamp_ok[m] = 1;
        resync_ts[m] = 0;
      end
      on_write(m, chan[m], ptype, wide, wide ? data : {32'd0, data[31:0]}, has_ts, value, at);
    endfunction

    function void on_async(longint at);
      int b;
      b = beat_of(at);
      asyncs++;
      if (asyncs > fab_epoch) fail("stream", $sformatf("nibble %0d: ASYNC with no fabric reset before it", at));
      if (beat_first[b] != at) fail("stream", $sformatf("nibble %0d: ASYNC does not start its beat", at));
      synced = 1;
      clear_reader();
      for (int m = 0; m < MASTERS; m++) begin
        ovf_pending[m] = 0;
        broken[m] = 0;
        while (pend[m].size() > 0 && pend[m][0].epoch < asyncs) begin
          pend[m][0].state = RESET_LOST;
          void'(pend[m].pop_front());
        end
      end
    endfunction

    function void on_truncated(longint at, longint async_start);
      truncated++;
      progress($sformatf("stream: packet at nibble %0d cut by the ASYNC at nibble %0d", at, async_start));
    endfunction

    function void on_ovf(int m, longint at);
      int b;
      b = beat_of(at);
      if (verbose) progress($sformatf("decoded OVF of master %0d at nibble %0d", m, at));
      if (ovf_pending[m] == 0) ovf_nibble[m] = at;
      ovf_pending[m]++;
      ovf_accept[m] = beat_accept[b];
      ovf_by_master[m]++;
      ovfs++;
    endfunction

    // Flags carry no data, so their timestamp window tells them apart
    function bit same_write(stm_entry e, int channel, int ptype, bit wide, logic [63:0] data,
                            longint unsigned value, longint launch);
      if (e.ptype != ptype || e.channel != channel) return 0;
      if (ptype == FLAG) return in_window(e, value, launch);
      return e.wide == wide && e.data == data;
    endfunction

    // Time of the first clk_fab edge that presented timestamp value
    function real ts_time(longint unsigned value);
      longint lo;
      longint hi;
      longint mid;
      lo = 0;
      hi = ts_at.size() - 1;
      if (hi < 0 || value < ts_at[0] || value > ts_at[hi]) return -1.0;
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (ts_at[mid] < value) lo = mid + 1;
        else hi = mid;
      end
      return real'(fab_edge_ps(lo)) / 1000.0;
    endfunction

    function bit in_window(stm_entry e, longint unsigned value, longint launch);
      return value >= ts_of(fab_index(e.t_w) + 1) && value <= ts_of(fab_index(launch));
    endfunction

    // Report a write made before the last ASYNC that the stream carries after it. The search runs
    // only for a write that matched nothing, so it costs nothing in a passing run.
    function bit traced_again(int m, int channel, int ptype, bit wide, logic [63:0] data,
                              longint unsigned value, longint launch, string got, longint at);
      string before_reset;
      foreach (entries[i]) begin
        if (entries[i].master != m || entries[i].epoch >= asyncs) continue;
        if (!same_write(entries[i], channel, ptype, wide, data, value, launch)) continue;
        if (entries[i].state == DELIVERED) before_reset = "traced once already";
        else before_reset = "not traced before it";
        fail("reset", $sformatf("master %0d: %s at nibble %0d, written at %0.3f ns before a fabric reset (%s), came out after the ASYNC",
                                m, got, at, real'(entries[i].t_w) / 1000.0, before_reset));
        return 1;
      end
      return 0;
    endfunction

    // Match one decoded write against its master's expected writes
    function void on_write(int m, int channel, int ptype, bit wide, logic [63:0] data, bit has_ts,
                           longint unsigned value, longint at);
      int b;
      int f;
      int skipped;
      longint launch;
      longint accept;
      longint unsigned lo;
      longint unsigned hi;
      stm_entry e;
      stm_entry head;
      string got;
      b = beat_of(at);
      launch = beat_launch[b];
      accept = beat_accept[b];
      delivered++;
      if (keep_order) order.push_back(m);
      if (verbose)
        progress($sformatf("decoded master %0d at nibble %0d: %s 0x%0h on channel 0x%04h%s", m, at, type_name(ptype, wide),
                           data, channel, has_ts ? $sformatf(", timestamp 0x%010h of %0.3f ns", value, ts_time(value)) : ""));
      if (accept >= window_lo && accept < window_hi) window_count++;
      if (ptype == FLAG) got = $sformatf("FLAG_TS on channel 0x%04h", channel);
      else got = $sformatf("%s 0x%0h on channel 0x%04h", type_name(ptype, wide), data, channel);
      if (has_ts) got = {got, $sformatf(" (timestamp of %0.3f ns)", ts_time(value))};
      if (has_ts) begin
        if (last_ts_ok[m] && value < last_ts[m])
          fail("timestamp", $sformatf("master %0d: timestamp 0x%010h below the one before, 0x%010h", m, value, last_ts[m]));
        last_ts[m] = value;
        last_ts_ok[m] = 1;
      end

      if (broken[m]) return;
      e = null;
      skipped = 0;
      while (pend[m].size() > 0) begin
        head = pend[m][0];
        if (head.epoch < asyncs) begin
          head.state = RESET_LOST;
          void'(pend[m].pop_front());
          continue;
        end
        f = fate(head);
        if (f == 0) begin
          head.state = DISCARDED;
          discarded++;
          void'(pend[m].pop_front());
          if (same_write(head, channel, ptype, wide, data, value, launch))
            fail("stream", $sformatf("master %0d: %s traced while the master or CTRL.ENABLE was off", m, got));
          continue;
        end
        if (same_write(head, channel, ptype, wide, data, value, launch)) begin
          e = head;
          void'(pend[m].pop_front());
          if (head.gone)
            fail("reset", $sformatf("master %0d: %s written at %0.3f ns was traced, though a reset discarded it in its crossing FIFO",
                                    m, got, real'(head.t_w) / 1000.0));
          break;
        end
        // A write that a reset discarded leaves no marker, so it does not count against an OVF
        if (f == 2 || head.droppable) begin
          head.state = ABSENT;
          if (!head.gone) skipped++;
          void'(pend[m].pop_front());
          continue;
        end
        if (ovf_pending[m] > 0) begin
          if (head.t_w >= ovf_accept[m])
            fail("overflow", $sformatf("master %0d: %s written after its OVF went out is missing", m, head.text()));
          head.state = LOST;
          head.resolved = ovf_nibble[m];
          lost++;
          skipped++;
          void'(pend[m].pop_front());
          continue;
        end
        // Stop matching this master until the next ASYNC, so that one fault is reported once
        if (traced_again(m, channel, ptype, wide, data, value, launch, got, at)) begin
          broken[m] = 1;
          return;
        end
        fail("stream", $sformatf("master %0d: decoded %s at nibble %0d, expected %s written at %0.3f ns", m, got, at,
                                 head.text(), real'(head.t_w) / 1000.0));
        broken[m] = 1;
        return;
      end
      if (e == null) begin
        if (traced_again(m, channel, ptype, wide, data, value, launch, got, at)) begin
          broken[m] = 1;
          return;
        end
        fail("stream", $sformatf("master %0d: decoded %s at nibble %0d with no write outstanding", m, got, at));
        broken[m] = 1;
        return;
      end
      if (ovf_pending[m] > 0 && skipped < ovf_pending[m])
        fail("overflow", $sformatf("master %0d: %0d OVF before %s stand for %0d lost writes",
                                   m, ovf_pending[m], got, skipped));
      ovf_pending[m] = 0;
      e.state = DELIVERED;
      e.resolved = at;

      // Check the timestamp window
      if (has_ts) begin
        lo = ts_of(fab_index(e.t_w) + 1);
        hi = ts_of(fab_index(launch));
        if (value < lo || value > hi)
          fail("timestamp", $sformatf("master %0d: %s has timestamp 0x%010h outside 0x%010h to 0x%010h",
                                      m, got, value, lo, hi));
      end

      // Measure the latency of writes whose FIFO exit is known
      if (measure_latency && e.exit_lo == e.exit_hi) begin
        int latency;
        latency = int'(fab_index(launch) - e.exit_lo);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > ATB_LATENCY_LIMIT)
          fail("latency", $sformatf("master %0d: %s first offered %0d clk_fab cycles after leaving its FIFO",
                                    m, got, latency));
      end
    endfunction

    // Flush

    function void flush_ack(longint first_edge, longint nibbles);
      flush_edge.push_back(first_edge);
      flush_nibbles.push_back(nibbles);
      flush_epoch.push_back(fab_epoch);
    endfunction

    // Resolve what is left and run the checks that need the whole stream
    function void finish();
      int f;
      int gone;
      longint cutoff;
      decode(1);
      for (int m = 0; m < MASTERS; m++) begin
        gone = 0;
        if (broken[m]) continue;
        while (pend[m].size() > 0) begin
          stm_entry e;
          e = pend[m].pop_front();
          if (e.epoch < asyncs) begin
            e.state = RESET_LOST;
            continue;
          end
          f = fate(e);
          if (f == 0) begin
            e.state = DISCARDED;
            discarded++;
          end else if (f == 2 || e.droppable) begin
            e.state = ABSENT;
          end else if (ovf_pending[m] > 0 && e.t_w < ovf_accept[m]) begin
            e.state = LOST;
            e.resolved = ovf_nibble[m];
            lost++;
            gone++;
          end else begin
            fail("stream", $sformatf("master %0d: %s written at %0.3f ns never came out, with no OVF after it",
                                     m, e.text(), real'(e.t_w) / 1000.0));
          end
        end
        if (ovf_pending[m] > gone)
          fail("overflow", $sformatf("master %0d: %0d OVF at the end of the stream stand for %0d lost writes",
                                     m, ovf_pending[m], gone));
      end

      // Check each flush against the writes completed 8 cycles before its request was seen
      for (int i = 0; i < flush_edge.size(); i++) begin
        cutoff = flush_edge[i] - 8 * fab_period_fs / 1000;
        foreach (entries[j]) begin
          if (entries[j].t_w <= cutoff && entries[j].epoch == flush_epoch[i]
              && (entries[j].state == DELIVERED || entries[j].state == LOST)
              && entries[j].resolved >= flush_nibbles[i])
            fail("flush", $sformatf("atb_afready at nibble %0d came before %s of master %0d (written %0.3f ns, %s at nibble %0d)",
                                    flush_nibbles[i], entries[j].text(), entries[j].master,
                                    real'(entries[j].t_w) / 1000.0,
                                    entries[j].state == LOST ? "its OVF" : "sent", entries[j].resolved));
        end
      end

      if (asyncs != fab_epoch)
        fail("stream", $sformatf("%0d ASYNC for %0d fabric resets", asyncs, fab_epoch));
      for (int k = 0; k < PORTS; k++)
        if (max_held[k] > 0) progress($sformatf("model: port %0d held up to %0d responses", k, max_held[k]));
      progress($sformatf("model: %0d beats, %0d writes delivered, %0d lost with %0d OVF, %0d discarded, %0d SLVERR bursts, %0d ASYNC, %0d cut packets",
                         beats, delivered, lost, ovfs, discarded, slverr_count, asyncs, truncated));
    endfunction
  endclass

endpackage
