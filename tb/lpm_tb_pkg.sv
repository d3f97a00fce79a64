// ------------------------------------------------------------------
// lpm_tb_pkg.sv   Stimulus, slave prediction and scoreboard of lpm
// ------------------------------------------------------------------

package lpm_tb_pkg;

  import lpm_model_pkg::*;

  localparam int RING   = 1024;
  localparam int NEVER  = 32'h3FFFFFFF;

  // core edges allowed for the SLVERR answer of a withdrawn access
  localparam int SLVERR_WINDOW = 12;

  localparam int ST_PENDING = 0;
  localparam int ST_OKAY    = 1;
  localparam int ST_SLVERR  = 2;
  localparam int ST_LOST    = 3;

  localparam change_t NO_CHANGE = '0;

  // ----------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------

  typedef struct {
    int        n;
    bit [11:0] vrf;
    bit [31:0] dst;
    bit [15:0] tag;
    look_t     now_r;
    look_t     old_r;
    bit        alt;
    int        alt_cmd;
    bit        cleared;
  } flight_t;

  typedef struct {
    cmd_rec_t  rec;
    int        s_edge;
    int        fin_hi;
    int        max_old_a;
    int        min_new_a;
  } cmd_info_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        a_wait;
    int        w_wait;
    int        b_wait;
    bit        a_done;
    bit        w_done;
    bit        done;
    int        status;
    int        w_edge;
    bit [31:0] rdata;
  } axi_op_t;

  // the slave's write or read side as the bench expects it
  typedef struct {
    int        id;
    bit        a_held;
    bit        w_held;
    int        complete;
    int        handed;
    int        performed;
    bit        withdrawn;
    int        withdraw_edge;
    int        due;
    bit        up;
    bit [1:0]  resp;
    bit [31:0] rdata;
  } side_t;

  typedef struct {
    bit [11:0] vrf;
    bit [31:0] dst;
    bit [31:0] mask;
  } pattern_t;

  // ----------------------------------------------------------------
  // Bench
  // ----------------------------------------------------------------

  class lpm_bench;

    virtual lpm_pins vif;
    lpm_model        m;

    string           test_name;
    int              cyc;
    int              errors;
    int              cycle_limit;
    bit [63:0]       rng_state;

    // resets as sampled at each edge
    bit              drv_core_rst_n;
    bit              drv_cfg_rst_n;
    bit              core_low [RING];
    bit              cfg_low  [RING];
    bit              rsp_armed;
    bit              ready_armed;
    bit              valid_armed;

    // lookups
    flight_t         flight [$];
    bit              hold_hit;
    bit [15:0]       hold_nh;
    bit [5:0]        hold_pl;
    bit [15:0]       hold_tag;
    pattern_t        patterns [$];
    bit [44:0]       rounds [$];
    int              round_pos;
    bit [44:0]       req_q [$];
    int              traffic_rate;
    bit              noise;
    bit              d_req_valid;
    bit [43:0]       d_req_key;
    bit [15:0]       d_req_tag;
    bit [15:0]       next_tag;
    int              last_accept;

    // counters as they read after each edge
    int unsigned     acc_after  [RING];
    int unsigned     hit_after  [RING];
    int unsigned     corr_lo    [RING];
    int unsigned     corr_hi    [RING];
    int unsigned     unc_lo     [RING];
    int unsigned     unc_hi     [RING];
    bit [31:0]       loc_after  [RING];
    bit              acc_flag   [RING];
    bit              hit_flag   [RING];
    int              ev_corr    [RING];
    int              ev_corr_x  [RING];
    int              ev_unc     [RING];
    int              ev_unc_x   [RING];
    bit [3:0]        ev_loc_v   [RING];
    bit [3:0][11:0]  ev_loc     [RING];
    int              eng_corr_lo;
    int              eng_corr_hi;
    int              eng_unc_lo;
    int              eng_unc_hi;
    bit [11:0]       eng_locs [$];
    int              eng_loc_until;
    bit              loc_loose;
    int              loc_loose_until;

    // commands
    cmd_info_t       cmds [$];
    int              cur_cmd;
    bit              cmd_pinned;
    int              cmd_pending;
    bit [31:0]       cmd_value;
    int              res_cur;
    int              kicks_cur;
    bit              rej_cur;
    bit [31:0]       pre_raw [4];
    bit [31:0]       pre_stash;
    bit [31:0]       post_stash;

    // clear
    bit              clr_valid;
    bit              clr_from_cmd;
    int              clr_first;
    int              clr_f;
    int              clr_pending;
    int              clr_prev_result;
    int              clear_fs [$];

    // AXI master
    axi_op_t         ops [$];
    int              wr_q [$];
    int              rd_q [$];
    int              wr_id;
    int              rd_id;
    int              b_seen;
    int              r_seen;
    bit              d_awvalid;
    bit              d_wvalid;
    bit              d_bready;
    bit              d_arvalid;
    bit              d_rready;
    bit              p_awready;
    bit              p_wready;
    bit              p_bvalid;
    bit [1:0]        p_bresp;
    bit              p_arready;
    bit              p_rvalid;
    bit [1:0]        p_rresp;
    bit [31:0]       p_rdata;

    // slave as predicted
    side_t           sw;
    side_t           sr;
    int              exch_free;
    int              rf_id;
    int              rf_edge;
    int              handshakes;

    // measurements
    bit              measuring;
    int              results_seen;
    int              first_result_edge;
    int              last_result_edge;
    int              latency_min;
    int              latency_max;
    int              lookups_total;
    int              commands_total;

    // +trace prints the predicted events
    bit              trace;
    bit              finished;

    function new(virtual lpm_pins pins, string name, int seed);
      vif         = pins;
      m           = new();
      test_name   = name;
      rng_state   = {32'h9E3779B9, 32'(seed)} ^ 64'h2545F4914F6CDD1D;
      for (int i = 0; i < 4; i++) void'(rnd());
      cyc         = 0;
      errors      = 0;
      cycle_limit = 400000;
      for (int i = 0; i < RING; i++) begin
        core_low[i]  = 0;
        cfg_low[i]   = 0;
        acc_after[i] = 0;
        hit_after[i] = 0;
        corr_lo[i]   = 0;
        corr_hi[i]   = 0;
        unc_lo[i]    = 0;
        unc_hi[i]    = 0;
        loc_after[i] = 0;
        acc_flag[i]  = 0;
        hit_flag[i]  = 0;
      end
      clear_events();
      drv_core_rst_n = 0;
      drv_cfg_rst_n  = 0;
      rsp_armed      = 0;
      ready_armed    = 0;
      valid_armed    = 0;
      hold_hit       = 0;
      hold_nh        = '0;
      hold_pl        = '0;
      hold_tag       = '0;
      traffic_rate   = 0;
      round_pos      = 0;
      noise          = 1;
      d_req_valid    = 0;
      d_req_key      = '0;
      d_req_tag      = '0;
      next_tag       = 16'(rnd());
      last_accept    = -1000;
      eng_corr_lo    = 0;
      eng_corr_hi    = 0;
      eng_unc_lo     = 0;
      eng_unc_hi     = 0;
      eng_loc_until  = -1;
      loc_loose      = 0;
      loc_loose_until = -1;
      cur_cmd        = -1;
      cmd_pinned     = 0;
      cmd_pending    = -1;
      cmd_value      = '0;
      res_cur        = RES_NONE;
      kicks_cur      = 0;
      rej_cur        = 0;
      pre_stash      = '0;
      post_stash     = '0;
      for (int i = 0; i < 4; i++) pre_raw[i] = '0;
      clr_valid      = 0;
      clr_from_cmd   = 0;
      clr_first      = -NEVER;
      clr_f          = -NEVER;
      clr_pending    = -1;
      clr_prev_result = RES_NONE;
      wr_id          = -1;
      rd_id          = -1;
      b_seen         = 0;
      r_seen         = 0;
      d_awvalid      = 0;
      d_wvalid       = 0;
      d_bready       = 0;
      d_arvalid      = 0;
      d_rready       = 0;
      p_awready      = 0;
      p_wready       = 0;
      p_bvalid       = 0;
      p_bresp        = '0;
      p_arready      = 0;
      p_rvalid       = 0;
      p_rresp        = '0;
      p_rdata        = '0;
      sw             = idle_side();
      sr             = idle_side();
      exch_free      = 0;
      rf_id          = -1;
      rf_edge        = -1;
      handshakes     = 0;
      measuring      = 0;
      results_seen   = 0;
      first_result_edge = -1;
      last_result_edge  = -1;
      latency_min    = NEVER;
      latency_max    = 0;
      lookups_total  = 0;
      commands_total = 0;
      trace          = $test$plusargs("trace");
      finished       = 0;
      next_node      = 32'h100;
    endfunction

    // ---- utilities ------------------------------------------------

    function int unsigned rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0];
    endfunction

    function int urange(int lo, int hi);
      return lo + int'(rnd() % 32'(hi - lo + 1));
    endfunction

    function int ri(int e);
      return ((e % RING) + RING) % RING;
    endfunction

    function void note(string msg);
      if (trace) $display("trace %0d: %s", cyc, msg);
    endfunction

    function void fail(string msg);
      errors++;
      $display("ERROR edge %0d (%0t): %s", cyc, $realtime, msg);
      if (errors >= 10) finish_run();
    endfunction

    function void expect_eq(bit [31:0] got, bit [31:0] exp, string what);
      if (got !== exp) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, exp, got));
    endfunction

    function void finish_run();
      if (finished) return;
      finished = 1;
      $display("summary: %0d edges, %0d lookups accepted, %0d AXI accesses, %0d commands",
               cyc, lookups_total, ops.size(), commands_total);
      if (errors == 0) $display("BENCH PASS");
      else             $display("BENCH FAIL %0d error(s) in test %s", errors, test_name);
      $finish;
    endfunction

    function side_t idle_side();
      side_t s;
      s.id            = -1;
      s.a_held        = 0;
      s.w_held        = 0;
      s.complete      = -1;
      s.handed        = -1;
      s.performed     = -1;
      s.withdrawn     = 0;
      s.withdraw_edge = -1;
      s.due           = -1;
      s.up            = 0;
      s.resp          = 2'b00;
      s.rdata         = '0;
      return s;
    endfunction

    // ---- reset timeline -------------------------------------------

    function bit core_req_at(int e); return core_low[ri(e - 1)]; endfunction
    function bit core_rst_at(int e); return core_low[ri(e - 3)]; endfunction
    function bit cfg_req_at(int c);  return cfg_low[ri(c - 2)];  endfunction
    function bit cfg_rst_at(int c);  return cfg_low[ri(c - 4)];  endfunction

    // ================================================================
    // One core_clk edge, evaluated at the falling edge after it
    // ================================================================

    function void step();
      bit cfg_edge;
      cyc++;
      cfg_edge = (cyc % 2) == 1;
      core_low[ri(cyc)] = (vif.core_rst_n !== 1'b1);
      if (cfg_edge) cfg_low[ri(cyc)] = (vif.cfg_rst_n !== 1'b1);

      if (cyc > cycle_limit) begin
        fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
        finish_run();
      end

      core_edge(cyc);
      if (cfg_edge) slave_edge(cyc);
      else          hold_axi();

      p_awready = vif.s_axi_awready;
      p_wready  = vif.s_axi_wready;
      p_bvalid  = vif.s_axi_bvalid;
      p_bresp   = vif.s_axi_bresp;
      p_arready = vif.s_axi_arready;
      p_rvalid  = vif.s_axi_rvalid;
      p_rresp   = vif.s_axi_rresp;
      p_rdata   = vif.s_axi_rdata;

      if (cfg_edge) begin
        drive_master();
        vif.cfg_rst_n = drv_cfg_rst_n;
      end
      drive_lookup();
      vif.core_rst_n = drv_core_rst_n;
    endfunction

    // ================================================================
    // Core side
    // ================================================================

    function void clear_events();
      for (int i = 0; i < RING; i++) begin
        ev_corr[i]   = 0;
        ev_corr_x[i] = 0;
        ev_unc[i]    = 0;
        ev_unc_x[i]  = 0;
        ev_loc_v[i]  = '0;
        ev_loc[i]    = '0;
      end
    endfunction

    function void core_edge(int k);
      bit rst_now;
      int p;
      int i;
      rst_now = core_rst_at(k);
      p = ri(k - 1);
      i = ri(k);

      // counters roll forward
      if (rst_now) begin
        acc_after[i] = 0;
        hit_after[i] = 0;
        corr_lo[i]   = 0;
        corr_hi[i]   = 0;
        unc_lo[i]    = 0;
        unc_hi[i]    = 0;
        loc_after[i] = 0;
      end else begin
        acc_after[i] = acc_after[p] + 32'(acc_flag[p]);
        hit_after[i] = hit_after[p] + 32'(hit_flag[p]);
        corr_lo[i]   = corr_lo[p] + 32'(ev_corr[i]);
        corr_hi[i]   = corr_hi[p] + 32'(ev_corr[i] + ev_corr_x[i]);
        unc_lo[i]    = unc_lo[p] + 32'(ev_unc[i]);
        unc_hi[i]    = unc_hi[p] + 32'(ev_unc[i] + ev_unc_x[i]);
        loc_after[i] = loc_after[p];
        for (int l = LEVELS - 1; l >= 0; l--)
          if (ev_loc_v[i][l]) loc_after[i] = {1'b1, 19'd0, ev_loc[i][l]};
        if (ev_loc_v[i] != 0 && k > eng_loc_until) eng_locs.delete();
        if (ev_loc_v[i] != 0 && k > loc_loose_until) loc_loose = 0;
      end
      ev_corr[i]   = 0;
      ev_corr_x[i] = 0;
      ev_unc[i]    = 0;
      ev_unc_x[i]  = 0;
      ev_loc_v[i]  = '0;
      acc_flag[i]  = 0;
      hit_flag[i]  = 0;

      if (rst_now) begin
        if (!core_rst_at(k - 1)) note("core logic reset");
        rsp_armed = 1;
        core_reset_edge();
      end else begin
        if (core_rst_at(k - 1)) start_clear(k, 0);
        if (clr_pending == k) start_clear(k, 1);
        if (cmd_pending == k) start_command(k);
        if (clr_valid && clr_from_cmd && k == clr_f + 256) res_cur = RES_DONE;
      end
      if (rf_id >= 0 && rf_edge == k) rf_access(k);
      if (d_req_valid && !rst_now) accept_lookup(k);
      check_result(k);
    endfunction

    function void core_reset_edge();
      flight.delete();
      clear_events();
      m.reset();
      m.clear_table();
      planned_key.delete();
      planned_word.delete();
      cur_cmd       = -1;
      cmd_pinned    = 0;
      cmd_pending   = -1;
      clr_pending   = -1;
      res_cur       = RES_NONE;
      kicks_cur     = 0;
      rej_cur       = 0;
      clr_valid     = 0;
      clear_fs.delete();
      eng_corr_lo   = 0;
      eng_corr_hi   = 0;
      eng_unc_lo    = 0;
      eng_unc_hi    = 0;
      eng_locs.delete();
      eng_loc_until = -1;
      loc_loose     = 0;
      loc_loose_until = -1;
      hold_hit      = 0;
      hold_nh       = '0;
      hold_pl       = '0;
      hold_tag      = '0;
    endfunction

    // ---- clear ------------------------------------------------------

    function bit clearing_at(int w);
      return clr_valid && w >= clr_first + 1 && w <= clr_f + 256;
    endfunction

    function bit in_clear_window(int n);
      foreach (clear_fs[i])
        if (n >= clear_fs[i] - 21 && n <= clear_fs[i] + 256) return 1;
      return 0;
    endfunction

    function void start_clear(int f, bit from_cmd);
      if (!clearing_at(f)) begin
        clr_first       = f;
        clr_prev_result = res_cur;
      end
      if (cur_cmd >= 0) begin
        cmds[cur_cmd].fin_hi = f;
        cur_cmd    = -1;
        cmd_pinned = 0;
      end
      cmd_pending  = -1;
      clr_pending  = -1;
      note($sformatf("clear starts, F = %0d", f));
      clr_valid    = 1;
      clr_from_cmd = from_cmd;
      clr_f        = f;
      clear_fs.push_back(f);
      if (clear_fs.size() > 4) void'(clear_fs.pop_front());
      planned_key.delete();
      planned_word.delete();
      foreach (flight[i])
        if (!flight[i].cleared) begin
          schedule(flight[i], -1, f);
          flight[i].cleared = 1;
          schedule(flight[i], 1, f);
        end
      m.clear_table();
    endfunction

    // ---- commands ---------------------------------------------------

    function void start_command(int s);
      cmd_info_t c;
      pre_stash   = m.stash_used_reg();
      pre_raw     = m.raw_data;
      c.rec       = m.run(cmd_value);
      c.s_edge    = s;
      c.fin_hi    = NEVER;
      c.max_old_a = -1;
      c.min_new_a = NEVER;
      post_stash  = m.stash_used_reg();
      cmds.push_back(c);
      if (cmds.size() > 64) begin
        void'(cmds.pop_front());
        foreach (flight[i]) flight[i].alt_cmd--;
      end
      cur_cmd     = cmds.size() - 1;
      note($sformatf("command 0x%08h starts: result %0d kicks %0d ecc %0d-%0d %0d-%0d",
                     cmd_value, c.rec.result, c.rec.kicks, c.rec.corr_lo,
                     c.rec.corr_hi, c.rec.unc_lo, c.rec.unc_hi));
      cmd_pending = -1;
      commands_total++;
      rej_cur     = 0;
      eng_corr_lo += c.rec.corr_lo;
      eng_corr_hi += c.rec.corr_hi;
      eng_unc_lo  += c.rec.unc_lo;
      eng_unc_hi  += c.rec.unc_hi;
      if (c.rec.unc_hi > 0) begin
        foreach (m.engine_locs[i]) eng_locs.push_back(m.engine_locs[i]);
        eng_loc_until = NEVER;
      end
      refresh_flight(cur_cmd);
    endfunction

    function void finish_command(int fin);
      cmd_info_t c;
      c = cmds[cur_cmd];
      cmds[cur_cmd].fin_hi = fin;
      note($sformatf("command finished by edge %0d", fin));
      if (c.max_old_a > fin)
        fail($sformatf("a lookup with A edge %0d saw the old table after the command finished at %0d",
                       c.max_old_a, fin));
      res_cur = int'(c.rec.result);
      if (int'(c.rec.op) == OP_INSERT) begin
        kicks_cur = int'(c.rec.kicks);
      end
      if (int'(c.rec.op) == OP_RAW_READ)
        for (int i = 0; i < 4; i++) m.raw_data[i] = c.rec.raw_word[32*i +: 32];
      if (eng_loc_until == NEVER) eng_loc_until = fin;
      cur_cmd    = -1;
      cmd_pinned = 0;
    endfunction

    // a command write performed at edge w
    function void command_write(int w, bit [31:0] data);
      int op;
      op = int'(data[2:0]);
      if (op == OP_CLEAR) begin
        m.cmd       = data;
        rej_cur     = 0;
        clr_pending = w + 1;
        return;
      end
      if (clr_valid && w >= clr_first && w <= clr_f + 256) begin
        if (op >= OP_INSERT && op <= OP_RAW_WRITE) rej_cur = 1;
        else fail("bench: command value with no operation written during a clear");
        return;
      end
      if (cur_cmd >= 0 || cmd_pending >= 0) begin
        if (!cmd_pinned) fail("bench: command written while the last one may still run");
        if (op >= OP_INSERT && op <= OP_RAW_WRITE) rej_cur = 1;
        else fail("bench: command value with no operation written while a command runs");
        note("command write dropped");
        return;
      end
      m.cmd = data;
      if (op >= OP_INSERT && op <= OP_RAW_WRITE) begin
        cmd_pending = w + 1;
        cmd_value   = data;
      end
    endfunction

    // the register file performs the access handed over at the edge before
    function void rf_access(int w);
      bit [11:0] a;
      bit        ok;
      ok = !core_req_at(w) && !core_rst_at(w);
      note($sformatf("%s 0x%03h data 0x%08h %s", ops[rf_id].write ? "write" : "read",
                     ops[rf_id].addr, ops[rf_id].data, ok ? "performed" : "not performed"));
      if (ops[rf_id].write) sw.performed = int'(ok);
      else                  sr.performed = int'(ok);
      if (ok) begin
        ops[rf_id].w_edge = w;
        if (ops[rf_id].write && ops[rf_id].strb == 4'hF) begin
          a = {ops[rf_id].addr[11:2], 2'b00};
          if (a == A_CMD) command_write(w, ops[rf_id].data & MASK_CMD);
          else begin
            m.reg_write(a, ops[rf_id].data, 4'hF, w);
            if (a >= A_HASH && a < A_HASH_END) refresh_flight(-1);
          end
        end
      end
      rf_id = -1;
    endfunction

    // ---- lookups ----------------------------------------------------

    function bit same(look_t a, look_t b);
      return a.hit == b.hit && a.next_hop == b.next_hop && a.prefix_len == b.prefix_len;
    endfunction

    function int alt_edge(flight_t f);
      return f.n + 5 * (int'(cmds[f.alt_cmd].rec.level) + 1) - 3;
    endfunction

    // an alternative is still open while its A edge may fall inside the command
    function bit alt_open(flight_t f);
      int a;
      if (!f.alt || f.cleared) return 0;
      a = alt_edge(f);
      return a > cmds[f.alt_cmd].s_edge && a <= cmds[f.alt_cmd].fin_hi;
    endfunction

    function bit unresolved();
      foreach (flight[i])
        if (alt_open(flight[i])) return 1;
      return 0;
    endfunction

    function void add_alternative(ref flight_t f, input int c);
      look_t before_r;
      f.alt = 0;
      if (!cmds[c].rec.changes) return;
      before_r = m.lookup(f.vrf, f.dst, f.n, cmds[c].rec.prior);
      if (before_r != f.now_r) begin
        f.old_r   = before_r;
        f.alt     = 1;
        f.alt_cmd = c;
      end
    endfunction

    // error events of a lookup's level reads, at the edge after its E stage
    function void schedule(flight_t f, int sign, int from_edge);
      look_t    a;
      look_t    b;
      int       edge_abs;
      int       e;
      bit [3:0] corr_any;
      bit [3:0] unc_any;
      a = f.now_r;
      b = f.alt ? f.old_r : f.now_r;
      corr_any = a.corr | b.corr;
      unc_any  = a.uncorr | b.uncorr;
      for (int l = 0; l < LEVELS; l++) begin
        edge_abs = f.n + 5 * (l + 1);
        if (edge_abs <= from_edge) continue;
        e = ri(edge_abs);
        if (f.cleared) begin
          ev_corr_x[e] += sign * int'(corr_any[l]);
          ev_unc_x[e]  += sign * int'(unc_any[l]);
          if (unc_any[l]) loose_location(edge_abs);
          continue;
        end
        ev_corr[e]   += sign * int'(1'(a.corr[l] & b.corr[l]));
        ev_corr_x[e] += sign * int'(1'(corr_any[l] & ~(a.corr[l] & b.corr[l])));
        ev_unc[e]    += sign * int'(1'(a.uncorr[l] & b.uncorr[l]));
        ev_unc_x[e]  += sign * int'(1'(unc_any[l] & ~(a.uncorr[l] & b.uncorr[l])));
        if (a.uncorr[l] != b.uncorr[l] || (a.uncorr[l] && a.loc[l] != b.loc[l]))
          loose_location(edge_abs);
        if (a.uncorr[l] && b.uncorr[l]) begin
          ev_loc_v[e][l] = (sign > 0);
          ev_loc[e][l]   = a.loc[l];
        end
      end
    endfunction

    // ECC_LOCATION is not known exactly until a later certain event
    function void loose_location(int edge_abs);
      loc_loose = 1;
      if (edge_abs > loc_loose_until) loc_loose_until = edge_abs;
    endfunction

    function void accept_lookup(int n);
      flight_t f;
      f.n       = n;
      f.vrf     = d_req_key[43:32];
      f.dst     = d_req_key[31:0];
      f.tag     = d_req_tag;
      f.now_r   = m.lookup(f.vrf, f.dst, n, NO_CHANGE);
      f.old_r   = f.now_r;
      f.alt     = 0;
      f.alt_cmd = -1;
      f.cleared = in_clear_window(n);
      if (cur_cmd >= 0 && !f.cleared) add_alternative(f, cur_cmd);
      schedule(f, 1, n);
      flight.push_back(f);
      acc_flag[ri(n)] = 1;
      last_accept     = n;
      lookups_total++;
    endfunction

    // every lookup in flight again, after a command start (c) or a hash row write (-1)
    function void refresh_flight(int c);
      look_t settled;
      int    a;
      foreach (flight[i]) begin
        if (flight[i].cleared) continue;
        schedule(flight[i], -1, cyc);
        if (flight[i].alt) begin
          a = alt_edge(flight[i]);
          if (alt_open(flight[i])) fail("bench: a lookup in flight overlaps two table changes");
          settled = (a <= cmds[flight[i].alt_cmd].s_edge) ? flight[i].old_r : flight[i].now_r;
        end else begin
          settled = flight[i].now_r;
        end
        flight[i].alt = 0;
        if (c >= 0) begin
          flight[i].now_r = m.lookup(flight[i].vrf, flight[i].dst, flight[i].n, NO_CHANGE);
          flight[i].old_r = settled;
          if (flight[i].now_r != settled) begin
            flight[i].alt     = 1;
            flight[i].alt_cmd = c;
          end
        end else begin
          flight[i].now_r = m.lookup(flight[i].vrf, flight[i].dst, flight[i].n, NO_CHANGE);
          if (cur_cmd >= 0) add_alternative(flight[i], cur_cmd);
        end
        schedule(flight[i], 1, cyc);
      end
    endfunction

    function void note_observation(flight_t f, bit is_new);
      int a;
      int c;
      c = f.alt_cmd;
      a = alt_edge(f);
      if (is_new && a < cmds[c].min_new_a) cmds[c].min_new_a = a;
      if (!is_new && a > cmds[c].max_old_a) cmds[c].max_old_a = a;
      if (cmds[c].max_old_a > cmds[c].min_new_a)
        fail($sformatf("a lookup with A edge %0d saw the old table after one with A edge %0d saw the new",
                       cmds[c].max_old_a, cmds[c].min_new_a));
    endfunction

    function string look_text(look_t r);
      return $sformatf("hit %0b nh 0x%04h len %0d", r.hit, r.next_hop, r.prefix_len);
    endfunction

    function void check_result(int k);
      flight_t f;
      bit      exp_valid;
      bit      is_new;
      bit      is_old;
      bit      must_old;
      bit      must_new;
      int      a;
      look_t   got;
      exp_valid = flight.size() > 0 && flight[0].n + 21 == k;
      if (!rsp_armed) begin
        if (exp_valid) void'(flight.pop_front());
        return;
      end
      if (vif.rsp_valid !== exp_valid) begin
        fail($sformatf("rsp_valid %b, expected %b", vif.rsp_valid, exp_valid));
        if (exp_valid) void'(flight.pop_front());
        return;
      end
      if (!exp_valid) begin
        if (vif.rsp_hit !== hold_hit || vif.rsp_next_hop !== hold_nh ||
            vif.rsp_prefix_len !== hold_pl || vif.rsp_tag !== hold_tag)
          fail($sformatf("rsp outputs changed while rsp_valid is 0: %b %h %h %h, held %b %h %h %h",
                         vif.rsp_hit, vif.rsp_next_hop, vif.rsp_prefix_len, vif.rsp_tag,
                         hold_hit, hold_nh, hold_pl, hold_tag));
        return;
      end

      f = flight.pop_front();
      got = '0;
      got.hit        = vif.rsp_hit;
      got.next_hop   = vif.rsp_next_hop;
      got.prefix_len = vif.rsp_prefix_len;
      if (vif.rsp_tag !== f.tag)
        fail($sformatf("rsp_tag 0x%04h, expected 0x%04h", vif.rsp_tag, f.tag));
      if (f.cleared) begin
        if (vif.rsp_hit !== 1'b0 || vif.rsp_next_hop !== '0 || vif.rsp_prefix_len !== '0)
          fail($sformatf("lookup tag 0x%04h sampled at edge %0d overlaps a clear and must miss, seen %s",
                         f.tag, f.n, look_text(got)));
      end else if (!f.alt) begin
        if (!same(got, f.now_r) || $isunknown({vif.rsp_hit, vif.rsp_next_hop, vif.rsp_prefix_len}))
          fail($sformatf("lookup vrf 0x%03h dst 0x%08h tag 0x%04h sampled at edge %0d: seen %s, expected %s",
                         f.vrf, f.dst, f.tag, f.n, look_text(got), look_text(f.now_r)));
      end else begin
        a        = alt_edge(f);
        must_old = a <= cmds[f.alt_cmd].s_edge;
        must_new = a > cmds[f.alt_cmd].fin_hi;
        is_new   = same(got, f.now_r);
        is_old   = same(got, f.old_r);
        if ((must_old && !is_old) || (must_new && !is_new) || (!is_old && !is_new))
          fail($sformatf("lookup vrf 0x%03h dst 0x%08h tag 0x%04h sampled at edge %0d: seen %s, expected %s%s",
                         f.vrf, f.dst, f.tag, f.n, look_text(got),
                         must_new ? "" : look_text(f.old_r),
                         must_old ? "" : {must_new ? "" : " or ", look_text(f.now_r)}));
        else if (is_new != is_old) note_observation(f, is_new);
      end
      hold_hit = vif.rsp_hit;
      hold_nh  = vif.rsp_next_hop;
      hold_pl  = vif.rsp_prefix_len;
      hold_tag = vif.rsp_tag;
      hit_flag[ri(k)] = vif.rsp_hit;
      if (measuring) begin
        results_seen++;
        if (first_result_edge < 0) first_result_edge = k;
        last_result_edge = k;
        if (k + 1 - f.n < latency_min) latency_min = k + 1 - f.n;
        if (k + 1 - f.n > latency_max) latency_max = k + 1 - f.n;
      end
    endfunction

    // ================================================================
    // Register reads
    // ================================================================

    function bit cmd_window(int w);
      return cur_cmd >= 0 && w - 1 >= cmds[cur_cmd].s_edge;
    endfunction

    function void check_status(int w, bit [31:0] got);
      bit [31:0] exp;
      bit        waiting_ok;
      if (got[31:13] != 0) fail($sformatf("STATUS 0x%08h has bits set outside its fields", got));
      if (clearing_at(w)) begin
        exp = {19'd0, 5'(kicks_cur), 4'(clr_prev_result), rej_cur, 1'b1, 1'b0, 1'b1};
        expect_eq(got, exp, $sformatf("STATUS during a clear, read at edge %0d", w));
        return;
      end
      if (cmd_window(w) && got[0]) begin
        waiting_ok = last_accept >= w - 30;
        if (got[1] && !waiting_ok) fail("STATUS.waiting is set with no lookup to wait for");
        exp = {19'd0, 5'(kicks_cur), 4'(res_cur), rej_cur, 1'b0, got[1] & waiting_ok, 1'b1};
        expect_eq(got, exp, $sformatf("STATUS while a command runs, read at edge %0d", w));
        return;
      end
      if (cmd_window(w)) finish_command(w - 1);
      exp = {19'd0, 5'(kicks_cur), 4'(res_cur), rej_cur, 1'b0, 1'b0, 1'b0};
      expect_eq(got, exp, $sformatf("STATUS, read at edge %0d", w));
    endfunction

    function void check_count(string name, int unsigned got, int unsigned lo, int unsigned hi);
      if (got < lo || got > hi)
        fail($sformatf("%s %0d, expected %0d to %0d", name, got, lo, hi));
    endfunction

    function void check_read(bit [11:0] addr, int w, bit [31:0] got);
      bit [11:0] a;
      bit [31:0] exp;
      bit        ok;
      a = {addr[11:2], 2'b00};
      note($sformatf("read 0x%03h at edge %0d returns 0x%08h", a, w, got));
      case (a)
        A_STATUS: check_status(w, got);
        A_PARAMS: begin
          if (got[31:13] != 0 || got[7:5] != 0 || got[12:8] != 5'd16 || got[4:0] < 4 ||
              got[4:0] > 16)
            fail($sformatf("PARAMS 0x%08h outside the specification's range", got));
          else if (int'(got[4:0]) != m.stash_depth) begin
            $display("note: PARAMS.stash_depth %0d, model follows", got[4:0]);
            m.stash_depth = int'(got[4:0]);
          end
        end
        A_LOOKUP_CNT: expect_eq(got, acc_after[ri(w - 1)], "LOOKUP_COUNT");
        A_HIT_CNT:    expect_eq(got, hit_after[ri(w - 1)], "HIT_COUNT");
        A_ECC_CORR:
          check_count("ECC_CORRECTED_COUNT", got, corr_lo[ri(w - 1)] + 32'(eng_corr_lo),
                      corr_hi[ri(w - 1)] + 32'(eng_corr_hi));
        A_ECC_UNCORR:
          check_count("ECC_UNCORR_COUNT", got, unc_lo[ri(w - 1)] + 32'(eng_unc_lo),
                      unc_hi[ri(w - 1)] + 32'(eng_unc_hi));
        A_ECC_LOC: begin
          ok = (got == loc_after[ri(w - 1)]) || (loc_loose && got[31]);
          foreach (eng_locs[i])
            if (got == {1'b1, 19'd0, eng_locs[i]}) ok = 1;
          if (!ok) fail($sformatf("ECC_LOCATION 0x%08h, expected 0x%08h", got, loc_after[ri(w - 1)]));
        end
        A_STASH_USED: begin
          if (cmd_window(w)) begin
            for (int l = 0; l < 4; l++)
              if (got[8*l +: 8] < min8(pre_stash[8*l +: 8], post_stash[8*l +: 8]) ||
                  got[8*l +: 8] > max8(pre_stash[8*l +: 8], post_stash[8*l +: 8]))
                fail($sformatf("STASH_USED 0x%08h while a command runs, from 0x%08h to 0x%08h",
                               got, pre_stash, post_stash));
            if ((got & 32'hE0E0E0E0) != 0) fail($sformatf("STASH_USED 0x%08h", got));
          end else begin
            expect_eq(got, m.stash_used_reg(), "STASH_USED");
          end
        end
        A_RAW_DATA0, A_RAW_DATA1, A_RAW_DATA2, A_RAW_DATA3: begin
          exp = m.reg_static(a);
          if (cmd_window(w) && int'(cmds[cur_cmd].rec.op) == OP_RAW_READ) begin
            if (got != pre_raw[a[3:2]] && got != cmds[cur_cmd].rec.raw_word[32*a[3:2] +: 32])
              fail($sformatf("RAW_DATA%0d 0x%08h while RAW_READ runs", a[3:2], got));
          end else begin
            expect_eq(got, exp, $sformatf("RAW_DATA%0d", a[3:2]));
          end
        end
        default: expect_eq(got, m.reg_static(a), $sformatf("register 0x%03h", a));
      endcase
    endfunction

    function bit [7:0] min8(bit [7:0] a, bit [7:0] b); return (a < b) ? a : b; endfunction
    function bit [7:0] max8(bit [7:0] a, bit [7:0] b); return (a > b) ? a : b; endfunction

    // ================================================================
    // AXI4-Lite slave as predicted, one cfg_clk edge
    // ================================================================

    function void withdraw(ref side_t s, input int c);
      if ((s.a_held || s.w_held) && s.performed != 1 && !s.withdrawn) begin
        s.withdrawn     = 1;
        s.withdraw_edge = c;
        note($sformatf("access %0d withdrawn", s.id));
      end
    endfunction

    function void hand_over(ref side_t s, input int c);
      note($sformatf("access %0d handed over", s.id));
      s.handed  = c;
      exch_free = c + 4;
      rf_id     = s.id;
      rf_edge   = c + 1;
    endfunction

    // the slave's reset: accesses held are lost, and the master gives them up
    function void slave_reset();
      if (sw.id >= 0) begin
        ops[sw.id].done   = 1;
        ops[sw.id].status = ST_LOST;
        if (wr_id == sw.id) wr_id = -1;
      end
      if (sr.id >= 0) begin
        ops[sr.id].done   = 1;
        ops[sr.id].status = ST_LOST;
        if (rd_id == sr.id) rd_id = -1;
      end
      sw = idle_side();
      sr = idle_side();
    endfunction

    function void slave_edge(int c);
      bit see_core;
      bit blocked;
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      bit ar_hs;
      bit r_hs;

      see_core = core_req_at(c) || core_rst_at(c);
      blocked  = see_core || cfg_req_at(c) || cfg_rst_at(c);
      if (cfg_req_at(c)) ready_armed = 1;
      if (cfg_rst_at(c)) valid_armed = 1;

      if (cfg_rst_at(c)) begin
        slave_reset();
      end else if (valid_armed) begin
        aw_hs = d_awvalid && p_awready;
        w_hs  = d_wvalid  && p_wready;
        b_hs  = d_bready  && p_bvalid;
        ar_hs = d_arvalid && p_arready;
        r_hs  = d_rready  && p_rvalid;

        // responses accepted
        if (b_hs) begin
          ops[sw.id].done   = 1;
          ops[sw.id].status = (sw.resp == 2'b00) ? ST_OKAY : ST_SLVERR;
          if (wr_id == sw.id) wr_id = -1;
          sw = idle_side();
        end
        if (r_hs) begin
          ops[sr.id].done   = 1;
          ops[sr.id].status = (sr.resp == 2'b00) ? ST_OKAY : ST_SLVERR;
          ops[sr.id].rdata  = sr.rdata;
          if (rd_id == sr.id) rd_id = -1;
          sr = idle_side();
        end

        // channels accepted
        if (aw_hs) begin
          sw.a_held = 1;
          sw.id     = wr_id;
          ops[wr_id].a_done = 1;
        end
        if (w_hs) begin
          sw.w_held = 1;
          sw.id     = wr_id;
          ops[wr_id].w_done = 1;
        end
        if ((aw_hs || w_hs) && sw.a_held && sw.w_held) sw.complete = c;
        if (ar_hs) begin
          sr.a_held   = 1;
          sr.id       = rd_id;
          sr.complete = c;
          ops[rd_id].a_done = 1;
        end
        handshakes += int'(aw_hs) + int'(w_hs) + int'(ar_hs);

        // withdrawal, answers and handover
        if (see_core) begin
          withdraw(sw, c);
          withdraw(sr, c);
        end
        if (sw.handed >= 0 && sw.handed == c - 2 && sw.performed == 1) sw.due = c;
        if (sr.handed >= 0 && sr.handed == c - 2 && sr.performed == 1) sr.due = c;
        if (!see_core && c >= exch_free) begin
          if (sw.complete >= 0 && sw.complete < c && sw.handed < 0 && !sw.withdrawn)
            hand_over(sw, c);
          else if (sr.complete >= 0 && sr.complete < c && sr.handed < 0 && !sr.withdrawn)
            hand_over(sr, c);
        end
      end

      check_axi(c, blocked);
    endfunction

    function void check_ready(string name, logic value, bit exp);
      if (value !== exp) fail($sformatf("%s is %b, expected %b", name, value, exp));
    endfunction

    // one response channel after edge c
    function void check_response(ref side_t s, input int c, input bit is_write);
      logic       valid;
      logic [1:0] resp;
      logic [31:0] data;
      string      name;
      int         lo;
      name  = is_write ? "s_axi_bvalid" : "s_axi_rvalid";
      valid = is_write ? vif.s_axi_bvalid : vif.s_axi_rvalid;
      resp  = is_write ? vif.s_axi_bresp : vif.s_axi_rresp;
      data  = is_write ? 32'd0 : vif.s_axi_rdata;
      if (s.up) begin
        if (valid !== 1'b1) fail($sformatf("%s fell before the response was accepted", name));
        else if (resp !== s.resp || (!is_write && data !== s.rdata))
          fail($sformatf("%s: response changed while valid", name));
        return;
      end
      if (s.due == c) begin
        if (valid !== 1'b1) begin
          fail($sformatf("%s is 0, the access handed over at edge %0d is answered now", name,
                         s.handed));
          s.due = -1;
          return;
        end
        if (resp !== 2'b00) fail($sformatf("%s: response 0x%0h, expected OKAY", name, resp));
        s.up   = 1;
        s.resp = 2'b00;
        if (!is_write) begin
          s.rdata = data;
          if ($isunknown(data)) fail("s_axi_rdata is unknown");
          else check_read(ops[s.id].addr, s.handed + 1, data);
        end
        return;
      end
      if (s.withdrawn && s.complete >= 0) begin
        lo = (s.withdraw_edge > s.complete) ? s.withdraw_edge : s.complete;
        if (valid === 1'b1) begin
          if (resp !== 2'b10)
            fail($sformatf("%s: response 0x%0h to an access withdrawn by core reset, expected SLVERR",
                           name, resp));
          if (!is_write && data !== 32'd0)
            fail($sformatf("s_axi_rdata 0x%08h with SLVERR, expected 0", data));
          s.up    = 1;
          s.resp  = 2'b10;
          s.rdata = 32'd0;
        end else if (c > lo + SLVERR_WINDOW) begin
          fail($sformatf("%s: no SLVERR answer to the access withdrawn at edge %0d", name,
                         s.withdraw_edge));
          s.withdrawn = 0;
        end
        return;
      end
      if (valid !== 1'b0) fail($sformatf("%s is %b with no response due", name, valid));
    endfunction

    function void check_axi(int c, bit blocked);
      if (ready_armed) begin
        check_ready("s_axi_awready", vif.s_axi_awready, !blocked && !sw.a_held);
        check_ready("s_axi_wready",  vif.s_axi_wready,  !blocked && !sw.w_held);
        check_ready("s_axi_arready", vif.s_axi_arready, !blocked && !sr.a_held);
      end
      if (valid_armed) begin
        check_response(sw, c, 1);
        check_response(sr, c, 0);
      end
    endfunction

    // cfg_clk outputs cannot move between cfg_clk edges
    function void hold_axi();
      if (!ready_armed) return;
      if (vif.s_axi_awready !== p_awready || vif.s_axi_wready !== p_wready ||
          vif.s_axi_arready !== p_arready)
        fail("an AXI ready changed between cfg_clk edges");
      if (valid_armed && (vif.s_axi_bvalid !== p_bvalid || vif.s_axi_rvalid !== p_rvalid ||
                          vif.s_axi_bresp !== p_bresp || vif.s_axi_rresp !== p_rresp ||
                          (p_rvalid && vif.s_axi_rdata !== p_rdata)))
        fail("an AXI response changed between cfg_clk edges");
    endfunction

    // ================================================================
    // Drivers
    // ================================================================

    function void drive_master();
      d_awvalid = 0;
      d_wvalid  = 0;
      d_bready  = 0;
      d_arvalid = 0;
      d_rready  = 0;
      if (wr_id < 0 && wr_q.size() > 0) begin
        wr_id  = wr_q.pop_front();
        b_seen = 0;
      end
      if (rd_id < 0 && rd_q.size() > 0) begin
        rd_id  = rd_q.pop_front();
        r_seen = 0;
      end
      if (wr_id >= 0) begin
        if (!ops[wr_id].a_done) begin
          if (ops[wr_id].a_wait > 0) ops[wr_id].a_wait--;
          else d_awvalid = 1;
        end
        if (!ops[wr_id].w_done) begin
          if (ops[wr_id].w_wait > 0) ops[wr_id].w_wait--;
          else d_wvalid = 1;
        end
        if (vif.s_axi_bvalid === 1'b1) begin
          d_bready = b_seen >= ops[wr_id].b_wait;
          b_seen++;
        end else begin
          d_bready = ops[wr_id].b_wait == 0;
        end
      end
      if (rd_id >= 0) begin
        if (!ops[rd_id].a_done) begin
          if (ops[rd_id].a_wait > 0) ops[rd_id].a_wait--;
          else d_arvalid = 1;
        end
        if (vif.s_axi_rvalid === 1'b1) begin
          d_rready = r_seen >= ops[rd_id].b_wait;
          r_seen++;
        end else begin
          d_rready = ops[rd_id].b_wait == 0;
        end
      end

      vif.s_axi_awvalid = d_awvalid;
      vif.s_axi_wvalid  = d_wvalid;
      vif.s_axi_bready  = d_bready;
      vif.s_axi_arvalid = d_arvalid;
      vif.s_axi_rready  = d_rready;

      // payloads carry noise while their valid is low
      if (d_awvalid)  vif.s_axi_awaddr = ops[wr_id].addr;
      else if (noise) vif.s_axi_awaddr = 12'(rnd());
      if (d_wvalid) begin
        vif.s_axi_wdata = ops[wr_id].data;
        vif.s_axi_wstrb = ops[wr_id].strb;
      end else if (noise) begin
        vif.s_axi_wdata = rnd();
        vif.s_axi_wstrb = 4'(rnd());
      end
      if (d_arvalid)  vif.s_axi_araddr = ops[rd_id].addr;
      else if (noise) vif.s_axi_araddr = 12'(rnd());
    endfunction

    function void drive_lookup();
      pattern_t  p;
      bit [44:0] r;
      int        pick;
      d_req_valid = 0;
      if (req_q.size() > 0) begin
        r = req_q.pop_front();
        d_req_valid = !r[44];
        d_req_key   = r[43:0];
      end else if (traffic_rate > 0 && rounds.size() > 0) begin
        r = rounds[round_pos];
        round_pos   = (round_pos + 1) % rounds.size();
        d_req_valid = !r[44];
        d_req_key   = r[43:0];
      end else if (traffic_rate > 0 && patterns.size() > 0 && rnd() % 1000 < 32'(traffic_rate)) begin
        pick = int'(rnd() % 32'(patterns.size()));
        p = patterns[pick];
        d_req_valid = 1;
        d_req_key   = {p.vrf, (p.dst & p.mask) | (rnd() & ~p.mask)};
      end
      if (d_req_valid) begin
        d_req_tag = next_tag;
        next_tag++;
      end else if (noise) begin
        d_req_key = {12'(rnd()), rnd()};
        d_req_tag = 16'(rnd());
      end
      vif.req_valid = d_req_valid;
      vif.req_key   = d_req_key;
      vif.req_tag   = d_req_tag;
    endfunction

    // ================================================================
    // Sequences
    // ================================================================

    task cycle(int n = 1);
      repeat (n) begin
        @(negedge vif.core_clk);
        step();
      end
    endtask

    function int post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF,
                            int a_wait = 0, int w_wait = 0, int b_wait = 0);
      axi_op_t o;
      o = '{write: 1, addr: addr, data: data, strb: strb, a_wait: a_wait, w_wait: w_wait,
            b_wait: b_wait, a_done: 0, w_done: 0, done: 0, status: ST_PENDING, w_edge: -1,
            rdata: '0};
      ops.push_back(o);
      wr_q.push_back(ops.size() - 1);
      return ops.size() - 1;
    endfunction

    function int post_read(bit [11:0] addr, int a_wait = 0, int b_wait = 0);
      axi_op_t o;
      o = '{write: 0, addr: addr, data: '0, strb: '0, a_wait: a_wait, w_wait: 0,
            b_wait: b_wait, a_done: 0, w_done: 0, done: 0, status: ST_PENDING, w_edge: -1,
            rdata: '0};
      ops.push_back(o);
      rd_q.push_back(ops.size() - 1);
      return ops.size() - 1;
    endfunction

    task wait_op(int id);
      int t;
      t = 0;
      while (!ops[id].done) begin
        cycle();
        t++;
        if (t > 6000) begin
          fail($sformatf("AXI access to 0x%03h never completed", ops[id].addr));
          finish_run();
        end
      end
    endtask

    task wr(bit [11:0] a, bit [31:0] d, bit [3:0] s = 4'hF);
      wait_op(post_write(a, d, s));
    endtask

    task rd(bit [11:0] a, output bit [31:0] d);
      int id;
      id = post_read(a);
      wait_op(id);
      d = ops[id].rdata;
    endtask

    // a read that the register file performs at edge w (even), with the slave idle
    task read_at(bit [11:0] a, int w);
      int id;
      if (cyc > w - 7) fail($sformatf("bench: edge %0d for a read already passed", w));
      while (cyc < w - 7) cycle();
      id = post_read(a);
      wait_op(id);
      if (ops[id].w_edge != w)
        fail($sformatf("bench: read meant for edge %0d performed at %0d", w, ops[id].w_edge));
    endtask

    // a write that the register file performs at edge w (even), with the slave idle
    task write_at(bit [11:0] a, bit [31:0] d, int w);
      int id;
      if (cyc > w - 7) fail($sformatf("bench: edge %0d for a write already passed", w));
      while (cyc < w - 7) cycle();
      id = post_write(a, d);
      wait_op(id);
      if (ops[id].w_edge != w)
        fail($sformatf("bench: write meant for edge %0d performed at %0d", w, ops[id].w_edge));
    endtask

    task rd_check(bit [11:0] a);
      bit [31:0] d;
      rd(a, d);
    endtask

    // a register write left out when the model holds the value already
    task set_reg(bit [11:0] a, bit [31:0] d);
      if (m.reg_static(a) != d) wr(a, d);
    endtask

    task wait_quiet();
      int t;
      t = 0;
      while (unresolved()) begin
        cycle();
        t++;
        if (t > 200) begin
          fail("bench: lookups never settled");
          finish_run();
        end
      end
    endtask

    task poll_command(output int result);
      bit [31:0] st;
      int        t;
      t  = 0;
      st = 32'd1;
      while (st[0]) begin
        rd(A_STATUS, st);
        t++;
        if (t > 4000) begin
          fail("command never finished");
          finish_run();
        end
      end
      result = int'(st[7:4]);
    endtask

    task issue_command(bit [31:0] c);
      wait_quiet();
      wr(A_CMD, c);
    endtask

    task command(bit [31:0] c, output int result);
      issue_command(c);
      poll_command(result);
    endtask

    function bit [31:0] cmd_word(int op, int l, int b = 0, int a = 0);
      return {8'd0, 8'(a), 7'd0, 1'(b), 2'd0, 2'(l - 1), 1'b0, 3'(op)};
    endfunction

    task load_entry(bit [19:0] k, bit cv, bit [11:0] child, bit nv, bit [15:0] nh, bit [5:0] pl);
      set_reg(A_KEY, {12'd0, k});
      set_reg(A_ENTRY_NH, {7'd0, nv, 2'd0, pl, nh});
      set_reg(A_ENTRY_CHILD, {15'd0, cv, 4'd0, child});
    endtask

    task insert(int l, bit [19:0] k, bit cv, bit [11:0] child, bit nv, bit [15:0] nh,
                bit [5:0] pl, output int result);
      load_entry(k, cv, child, nv, nh, pl);
      command(cmd_word(OP_INSERT, l), result);
    endtask

    task remove(int l, bit [19:0] k, output int result);
      set_reg(A_KEY, {12'd0, k});
      command(cmd_word(OP_DELETE, l), result);
    endtask

    task raw_read(int l, int b, int a, output bit [127:0] w);
      int        r;
      bit [31:0] d;
      command(cmd_word(OP_RAW_READ, l, b, a), r);
      for (int i = 0; i < 4; i++) begin
        rd(A_RAW_DATA0 + 12'(4 * i), d);
        w[32*i +: 32] = d;
      end
    endtask

    task raw_write(int l, int b, int a, bit [127:0] w);
      int r;
      for (int i = 0; i < 4; i++) set_reg(A_RAW_DATA0 + 12'(4 * i), w[32*i +: 32]);
      command(cmd_word(OP_RAW_WRITE, l, b, a), r);
    endtask

    task clear_table();
      int r;
      command(32'(OP_CLEAR), r);
    endtask

    task wait_clear_done();
      while (clr_valid && cyc <= clr_f + 258) cycle();
    endtask

    // The rate is set through a function because Verilator 5.046 drops a member write
    // in a task that the same task overwrites later.
    function void set_rate(int rate);
      traffic_rate = rate;
    endfunction

    task drain_lookups();
      int t;
      t = traffic_rate;
      set_rate(0);
      while (req_q.size() > 0 || flight.size() > 0) cycle();
      set_rate(t);
    endtask

    function void lookup(bit [11:0] vrf, bit [31:0] dst);
      req_q.push_back({1'b0, vrf, dst});
    endfunction

    // lookups repeated in this order, with gaps, while traffic_rate is not 0
    function void round_lookup(bit [11:0] vrf, bit [31:0] dst);
      rounds.push_back({1'b0, vrf, dst});
    endfunction

    function void round_gap(int n);
      repeat (n) rounds.push_back({1'b1, 44'd0});
    endfunction

    function void gap(int n);
      repeat (n) req_q.push_back({1'b1, 44'd0});
    endfunction

    function void add_pattern(bit [11:0] vrf, bit [31:0] dst, bit [31:0] mask);
      patterns.push_back('{vrf: vrf, dst: dst, mask: mask});
    endfunction

    // ---- resets -------------------------------------------------------

    task set_resets(bit core_n, bit cfg_n);
      drv_core_rst_n = core_n;
      drv_cfg_rst_n  = cfg_n;
    endtask

    // both resets for cfg_cycles cfg_clk cycles
    task reset_both(int cfg_cycles);
      while (cyc % 2 == 0) cycle();
      set_resets(0, 0);
      cycle(2 * cfg_cycles);
      set_resets(1, 1);
      cycle();
    endtask

    // core reset alone; release_cfg puts the first high sample on a cfg_clk edge
    task core_reset(int cfg_cycles, bit release_cfg);
      set_resets(0, drv_cfg_rst_n);
      cycle(2 * cfg_cycles);
      while (((cyc + 1) % 2 == 1) != release_cfg) cycle();
      set_resets(1, drv_cfg_rst_n);
      cycle();
    endtask

    task cfg_reset(int cfg_cycles);
      while (cyc % 2 == 0) cycle();
      set_resets(drv_core_rst_n, 0);
      cycle(2 * cfg_cycles);
      set_resets(drv_core_rst_n, 1);
      cycle();
    endtask

    // reset, identity, parameters, end of the reset clear
    task bring_up();
      bit [31:0] d;
      reset_both(8);
      cycle(4);
      rd(A_ID, d);
      rd(A_PARAMS, d);
      rd(A_CONTROL, d);
      rd(A_STATUS, d);
      wait_clear_done();
      rd(A_STATUS, d);
    endtask

    // ---- end of every run ------------------------------------------------

    task finale();
      bit [31:0] d;
      traffic_rate = 0;
      drain_lookups();
      cycle(8);
      rd(A_LOOKUP_CNT, d);
      rd(A_HIT_CNT, d);
      rd(A_ECC_CORR, d);
      rd(A_ECC_UNCORR, d);
      rd(A_ECC_LOC, d);
      rd(A_STASH_USED, d);
      rd(A_STATUS, d);
      cycle(8);
      if (handshakes == 0) fail("bench: no AXI transfer was made");
    endtask


    // ================================================================
    // Routes and keys
    // ================================================================

    int        next_node;
    bit [11:0] route_child [int];

    function bit [11:0] new_node();
      next_node++;
      return 12'(next_node);
    endfunction

    function bit [5:0] plen_for(int l);
      return 6'(8 * (l - 1) + 1 + int'(rnd() % 8));
    endfunction

    function void expect_result(int got, int exp, string what);
      if (got != exp) fail($sformatf("%s: result %0d, expected %0d", what, got, exp));
    endfunction

    // an entry with a next hop and, when deep, a child; returns the child node
    task put_route(int l, bit [11:0] parent, bit [7:0] stride, bit deep, bit nv,
                   output bit [11:0] child);
      int r;
      int idx;
      idx = l * (1 << 20) + int'({parent, stride});
      if (route_child.exists(idx)) begin
        child = route_child[idx];
        return;
      end
      child = deep ? new_node() : 12'd0;
      insert(l, {parent, stride}, deep, child, nv, 16'(rnd()), plen_for(l), r);
      if (r == RES_TABLE_FULL) child = 12'd0;
      else route_child[idx] = child;
    endtask

    // entries from a VRF down to level depth along dst
    task put_path(bit [11:0] vrf, bit [31:0] dst, int depth, bit last_deep);
      bit [11:0] node;
      bit [11:0] child;
      bit        deep;
      node = vrf;
      for (int l = 1; l <= depth; l++) begin
        deep = (l < depth) || last_deep;
        put_route(l, node, dst[39 - 8*l -: 8], deep, rnd() % 4 != 0, child);
        node = child;
      end
    endtask

    // entries at levels 1 to l-1 leading to parent; returns a request that reaches it
    task reach(int l, bit [11:0] parent, bit [7:0] stride, output bit [11:0] vrf,
               output bit [31:0] dst);
      int        r;
      bit [11:0] node;
      bit [11:0] child;
      dst = rnd();
      if (l == 1) begin
        vrf = parent;
        dst[31:24] = stride;
        return;
      end
      vrf  = 12'(12'hE00 + rnd() % 512);
      node = vrf;
      for (int i = 1; i < l; i++) begin
        child = (i == l - 1) ? parent : new_node();
        insert(i, {node, dst[39 - 8*i -: 8]}, 1'b1, child, 1'b1, 16'(rnd()), plen_for(i), r);
        node = child;
      end
      dst[39 - 8*l -: 8] = stride;
    endtask

    function bit present(int l, bit [19:0] k);
      bit p;
      void'(m.key_entry(l - 1, k, p));
      return p;
    endfunction

    function bit [56:0] entry_of(int l, bit [19:0] k);
      bit p;
      return m.key_entry(l - 1, k, p);
    endfunction

    function bit [19:0] fresh_key(int l);
      bit [19:0] k;
      k = 20'(rnd());
      while (present(l, k)) k = 20'(rnd());
      return k;
    endfunction

    // the keys that share both words of seed at level l (reset rows)
    function void cluster_keys(int l, bit [19:0] seed, ref bit [19:0] keys [$]);
      int        a0;
      int        a1;
      int        inv [256];
      int        st;
      bit [19:0] k;
      a0 = m.hash(l - 1, 0, seed);
      a1 = m.hash(l - 1, 1, seed);
      for (int s = 0; s < 256; s++) inv[s] = -1;
      for (int s = 0; s < 256; s++) inv[m.hash(l - 1, 0, {12'd0, 8'(s)})] = s;
      keys.delete();
      for (int p = 0; p < 4096; p++) begin
        st = inv[a0 ^ m.hash(l - 1, 0, {12'(p), 8'd0})];
        if (st < 0) continue;
        k = {12'(p), 8'(st)};
        if (m.hash(l - 1, 1, k) == a1) keys.push_back(k);
      end
    endfunction

    // ---- keys placed by word -------------------------------------------

    bit [15:0] pivot_image [16];
    bit [19:0] pivot_key   [16];
    bit        pivot_set   [16];
    bit [19:0] kernel_keys [$];
    bit        planned_key [int];
    bit        planned_word [int];

    int        reduced_level = -1;
    bit [19:0] reduced_rows [2][8];

    // the map from a level-l key to its two word addresses, reduced
    function void reduce_map(int l);
      bit [15:0] v;
      bit [19:0] k;
      int        top;
      if (l == reduced_level && m.rows[l - 1] == reduced_rows) return;
      reduced_level = l;
      reduced_rows  = m.rows[l - 1];
      kernel_keys.delete();
      for (int p = 0; p < 16; p++) pivot_set[p] = 0;
      for (int i = 0; i < 20; i++) begin
        k = 20'(1) << i;
        v = {8'(m.hash(l - 1, 1, k)), 8'(m.hash(l - 1, 0, k))};
        for (int p = 15; p >= 0; p--)
          if (v[p] && pivot_set[p]) begin
            v ^= pivot_image[p];
            k ^= pivot_key[p];
          end
        if (v == 0) begin
          kernel_keys.push_back(k);
        end else begin
          top = 0;
          for (int p = 0; p < 16; p++) if (v[p]) top = p;
          pivot_set[top]   = 1;
          pivot_image[top] = v;
          pivot_key[top]   = k;
        end
      end
    endfunction

    // a level-l key in no bank, stash or plan whose words are a0 (bank 0) and a1 (bank 1);
    // with reset rows only one pair of words in eight has keys
    function bit solve_key(int l, int a0, int a1, output bit [19:0] k);
      bit [15:0] v;
      bit [19:0] base;
      reduce_map(l);
      v    = {8'(a1), 8'(a0)};
      base = '0;
      k    = '0;
      for (int p = 15; p >= 0; p--)
        if (v[p]) begin
          if (!pivot_set[p]) return 0;
          v    ^= pivot_image[p];
          base ^= pivot_key[p];
        end
      for (int pick = 0; pick < (1 << kernel_keys.size()); pick++) begin
        k = base;
        foreach (kernel_keys[j]) if (pick[j]) k ^= kernel_keys[j];
        if (!present(l, k) && !planned_key.exists(l * (1 << 20) + int'(k))) return 1;
      end
      return 0;
    endfunction

    // the pair of words of bank bk (word a) and of the other bank (word other) has a key
    function bit pair_ok(int l, int bk, int a, int other);
      bit [19:0] k;
      return (bk == 0) ? solve_key(l, a, other, k) : solve_key(l, other, a, k);
    endfunction

    function bit [19:0] key_in(int l, int a0, int a1);
      bit [19:0] k;
      if (!solve_key(l, a0, a1, k))
        fail($sformatf("bench: no free level-%0d key has words 0x%02h and 0x%02h", l, a0, a1));
      planned_key[l * (1 << 20) + int'(k)] = 1;
      return k;
    endfunction

    // a key whose word in bank bk is a, with any word in the other bank
    function bit [19:0] key_beside(int l, int bk, int a);
      int o;
      o = int'(rnd() % 256);
      for (int t = 0; t < 256 && !pair_ok(l, bk, a, o); t++) o = (o + 1) % 256;
      return (bk == 0) ? key_in(l, a, o) : key_in(l, o, a);
    endfunction

    // the stride that puts {parent, stride} into word a of bank bk, or -1
    function int stride_to(int l, int bk, bit [11:0] parent, int a);
      for (int s = 0; s < 256; s++)
        if (m.hash(l - 1, bk, {parent, 8'(s)}) == a) return s;
      return -1;
    endfunction

    function bit word_open(int l, int bk, int a);
      return m.mem[l - 1][bk][a] == '0 && !planned_word.exists((l * 2 + bk) * 256 + a);
    endfunction

    // an all-zero word of bank bk, taken for the caller
    function int take_word(int l, int bk);
      int a;
      a = int'(rnd() % 256);
      for (int t = 0; t < 256 && !word_open(l, bk, a); t++) a = (a + 1) % 256;
      if (!word_open(l, bk, a)) fail("bench: no empty word left");
      planned_word[(l * 2 + bk) * 256 + a] = 1;
      return a;
    endfunction

    function void take_word_at(int l, int bk, int a);
      planned_word[(l * 2 + bk) * 256 + a] = 1;
    endfunction

    // an entry with a next hop and random child fields
    function bit [56:0] entry_for(int l, bit [19:0] k, bit [15:0] nh);
      return make_entry(k[19:8], k[7:0], 1'(rnd()), 12'(rnd()), 1'b1, nh, plen_for(l));
    endfunction

    // a request that reaches key k of level l under a path ending at vrf/dst
    function bit [31:0] dst_at(int l, bit [31:0] dst, bit [7:0] stride);
      bit [31:0] d;
      d = dst;
      d[39 - 8*l -: 8] = stride;
      return d;
    endfunction

    // a new key whose insert ends with the given result and kicks
    function bit find_kick_key(int l, int kicks, int limit, int result, output bit [19:0] k);
      cmd_rec_t  r;
      int        b;
      int        a;
      int        s;
      bit [56:0] e;
      for (int t = 0; t < 200000; t++) begin
        k = 20'(rnd());
        if (present(l, k) || m.first_free(l - 1, k, b, a, s)) continue;
        e = make_entry(k[19:8], k[7:0], 1'b0, '0, 1'b1, 16'h0001, 6'd1);
        r = m.try_insert(l - 1, k, e, limit);
        if (int'(r.result) == result && int'(r.kicks) == kicks) return 1;
      end
      return 0;
    endfunction

    // raw reads of every word the last command wrote
    task read_touched();
      word_ref_t  refs [$];
      bit [127:0] w;
      bit         seen;
      refs = m.touched;
      foreach (refs[i]) begin
        seen = 0;
        for (int j = 0; j < i; j++)
          if (refs[j] == refs[i]) seen = 1;
        if (!seen) raw_read(int'(refs[i].level) + 1, int'(refs[i].bank), int'(refs[i].addr), w);
      end
    endtask

    // raw reads of both buckets of a key
    task read_buckets(int l, bit [19:0] k);
      bit [127:0] w;
      raw_read(l, 0, m.hash(l - 1, 0, k), w);
      raw_read(l, 1, m.hash(l - 1, 1, k), w);
    endtask

    task set_kick_limit(int k);
      set_reg(A_CONTROL, 32'(k));
    endtask

  endclass

endpackage
