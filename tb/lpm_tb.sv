// ------------------------------------------------------------------
// lpm_tb.sv   Self-checking testbench of lpm
// ------------------------------------------------------------------

module lpm_tb;

  import lpm_model_pkg::*;
  import lpm_tb_pkg::*;

  lpm_pins pins ();

  lpm dut (
    .core_clk       (pins.core_clk),
    .cfg_clk        (pins.cfg_clk),
    .core_rst_n     (pins.core_rst_n),
    .cfg_rst_n      (pins.cfg_rst_n),
    .req_valid      (pins.req_valid),
    .req_key        (pins.req_key),
    .req_tag        (pins.req_tag),
    .rsp_valid      (pins.rsp_valid),
    .rsp_hit        (pins.rsp_hit),
    .rsp_next_hop   (pins.rsp_next_hop),
    .rsp_prefix_len (pins.rsp_prefix_len),
    .rsp_tag        (pins.rsp_tag),
    .s_axi_awaddr   (pins.s_axi_awaddr),
    .s_axi_awvalid  (pins.s_axi_awvalid),
    .s_axi_awready  (pins.s_axi_awready),
    .s_axi_wdata    (pins.s_axi_wdata),
    .s_axi_wstrb    (pins.s_axi_wstrb),
    .s_axi_wvalid   (pins.s_axi_wvalid),
    .s_axi_wready   (pins.s_axi_wready),
    .s_axi_bresp    (pins.s_axi_bresp),
    .s_axi_bvalid   (pins.s_axi_bvalid),
    .s_axi_bready   (pins.s_axi_bready),
    .s_axi_araddr   (pins.s_axi_araddr),
    .s_axi_arvalid  (pins.s_axi_arvalid),
    .s_axi_arready  (pins.s_axi_arready),
    .s_axi_rdata    (pins.s_axi_rdata),
    .s_axi_rresp    (pins.s_axi_rresp),
    .s_axi_rvalid   (pins.s_axi_rvalid),
    .s_axi_rready   (pins.s_axi_rready),
    .scan_en        (pins.scan_en),
    .scan_in        (pins.scan_in),
    .scan_out       (pins.scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  real period_ns;

  // cfg_clk rises with every second core_clk rising edge
  initial begin
    pins.core_clk = 1'b0;
    pins.cfg_clk  = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      pins.core_clk = 1'b1;
      pins.cfg_clk  = ~pins.cfg_clk;
      #(period_ns / 2.0);
      pins.core_clk = 1'b0;
    end
  end

  lpm_bench b;

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------

  task automatic t_workload();
    bit [11:0] vrfs [2];
    bit [7:0]  b1;
    bit [7:0]  b2;
    bit [7:0]  b3;
    bit [7:0]  b4;
    bit [11:0] n1;
    bit [11:0] n2;
    bit [11:0] n3;
    bit [11:0] n4;
    bit [31:0] st;
    int        window;
    int        r;
    real       rate;

    b.bring_up();
    vrfs = '{12'h00A, 12'h3C5};

    // routes through all four levels
    foreach (vrfs[v])
      for (int i = 0; i < 6; i++) begin
        b1 = 8'(32 * i + b.rnd() % 32);
        b.put_route(1, vrfs[v], b1, 1, 1'(b.rnd()), n1);
        for (int j = 0; j < 2; j++) begin
          b2 = 8'(128 * j + b.rnd() % 128);
          b.put_route(2, n1, b2, 1, 1'(b.rnd()), n2);
          b3 = 8'(b.rnd());
          b.put_route(3, n2, b3, 1, 1, n3);
          for (int k = 0; k < 2; k++) begin
            b4 = 8'(128 * k + b.rnd() % 128);
            b.put_route(4, n3, b4, 0, 1, n4);
            b.add_pattern(vrfs[v], {b1, b2, b3, b4}, 32'hFFFFFFFF);
          end
          b.add_pattern(vrfs[v], {b1, b2, b3, 8'h00}, 32'hFFFFFF00);
        end
      end

    // sustained traffic, one lookup per cycle
    b.traffic_rate = 1000;
    b.cycle(40);
    b.measuring         = 1;
    b.results_seen      = 0;
    b.first_result_edge = -1;
    b.latency_min       = NEVER;
    b.latency_max       = 0;
    window              = 8000;
    $display("FIGURE traffic_start_ns %0d", $rtoi($realtime));
    b.cycle(window / 4);

    // an insert under full load waits for an idle slot
    b.load_entry(20'h00ABC, 1'b0, '0, 1'b1, 16'h7E57, 6'd12);
    b.issue_command(b.cmd_word(OP_INSERT, 2));
    b.cycle(40);
    b.rd(A_STATUS, st);
    if (!st[0] || !st[1]) b.fail("an insert under full load must be busy and waiting");
    b.cmd_pinned = 1;
    b.rd(A_LOOKUP_CNT, st);
    b.rd(A_STATUS, st);
    if (!st[1]) b.fail("STATUS.waiting must stay set under full load");
    b.cycle(window - (b.cyc - b.first_result_edge));

    b.measuring = 0;
    b.traffic_rate = 0;
    $display("FIGURE traffic_end_ns %0d", $rtoi($realtime));
    rate = 1000.0 * b.results_seen / ((b.last_result_edge - b.first_result_edge + 1) * period_ns);
    if (b.latency_min != b.latency_max) b.fail("the latency is not the same for every lookup");
    if (b.results_seen < window - 30)
      b.fail($sformatf("only %0d results in the window", b.results_seen));
    $display("FIGURE lookup_rate_mlps %0d", $rtoi(rate + 0.5));
    $display("FIGURE latency_cycles %0d", b.latency_max);
    if (b.latency_max != LATENCY) b.fail($sformatf("latency %0d cycles", b.latency_max));

    // the insert completes once the load stops
    b.drain_lookups();
    b.cmd_pinned = 0;
    b.poll_command(r);
    if (r != RES_INSERTED) b.fail("the insert under load did not insert");
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: idle
  // ------------------------------------------------------------------

  task automatic t_idle();
    bit [31:0] d;
    bit [31:0] dst;
    b.bring_up();
    for (int i = 0; i < 6; i++) begin
      dst = b.rnd();
      b.put_path(12'h100 + 12'(i), dst, 4, 0);
      b.add_pattern(12'h100 + 12'(i), dst, 32'hFFFFFFFF);
      b.add_pattern(12'h100 + 12'(i), dst, 32'hFFFF0000);
    end
    b.traffic_rate = 700;
    b.cycle(300);
    b.traffic_rate = 0;
    b.drain_lookups();
    b.rd(A_LOOKUP_CNT, d);

    // no lookups, no register accesses and quiet inputs; every output holds
    b.noise = 0;
    b.cycle(4);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    b.cycle(8000);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    b.noise = 1;

    b.traffic_rate = 500;
    b.cycle(200);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Shared steps
  // ------------------------------------------------------------------

  // keys of one level sharing both buckets until the stash holds some of them
  task automatic stash_cluster(int l, int stashed, ref bit [19:0] cl [$]);
    int        r;
    int        n;
    bit [19:0] all [$];
    b.set_kick_limit(2);
    b.cluster_keys(l, b.fresh_key(l), all);
    cl.delete();
    n = 0;
    foreach (all[i]) begin
      if (n >= stashed) break;
      if (b.present(l, all[i])) continue;
      b.insert(l, all[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(l), r);
      cl.push_back(all[i]);
      if (r == RES_STASHED) n++;
      if (l == 1) b.add_pattern(all[i][19:8], {all[i][7:0], 24'd0}, 32'hFF000000);
    end
    if (n < stashed) b.fail("bench: the cluster did not reach the stash");
  endtask

  // clusters of level-l keys sharing both buckets until the stash is full
  task automatic fill_stash(int l, ref bit [19:0] cl [$]);
    int r;
    while (b.m.stash_used(l - 1) < b.m.stash_depth) begin
      b.cluster_keys(l, b.fresh_key(l), cl);
      foreach (cl[i]) begin
        if (b.m.stash_used(l - 1) >= b.m.stash_depth) break;
        if (b.present(l, cl[i])) continue;
        b.insert(l, cl[i], 1'b0, '0, 1'b1, 16'hC000 + 16'(i), 6'(8 * l), r);
        if (l == 1) b.add_pattern(cl[i][19:8], {cl[i][7:0], 24'd0}, 32'hFF000000);
      end
    end
  endtask

  // a cluster key whose insert the model ends with the given result
  function automatic bit pick_cluster_key(int l, int result, ref bit [19:0] cl [$],
                                          output bit [19:0] k);
    cmd_rec_t  rec;
    bit [56:0] e;
    foreach (cl[i]) begin
      if (b.present(l, cl[i])) continue;
      e   = make_entry(cl[i][19:8], cl[i][7:0], 1'b0, '0, 1'b1, 16'hF00D, 6'd8);
      rec = b.m.try_insert(l - 1, cl[i], e, int'(b.m.control[4:0]));
      if (int'(rec.result) == result) begin
        k = cl[i];
        return 1;
      end
    end
    k = '0;
    return 0;
  endfunction

  // flips one or two bits of the slot that holds key k, by raw access
  task automatic corrupt(int l, bit [19:0] k, int bit_a, int bit_b, output int bk,
                         output int a, output int s);
    int         idx;
    bit [127:0] w;
    if (b.m.find_key(l - 1, k, bk, a, s, idx) != 1) b.fail("bench: the key is not in a bank");
    b.raw_read(l, bk, a, w);
    w[64*s + bit_a] = ~w[64*s + bit_a];
    if (bit_b >= 0) w[64*s + bit_b] = ~w[64*s + bit_b];
    b.raw_write(l, bk, a, w);
  endtask

  // a level-2 key below one of the level-1 keys whose insert takes the other slot of (bk, a, s)
  function automatic bit neighbour_key(int bk, int a, int s, ref bit [19:0] k1 [$],
                                       output bit [19:0] k, output int pick);
    int        fb;
    int        fa;
    int        fs;
    bit [11:0] n1;
    for (int i = 0; i < k1.size(); i++) begin
      if (!b.present(1, k1[i]) || !e_cvalid(b.entry_of(1, k1[i]))) continue;
      n1 = e_child(b.entry_of(1, k1[i]));
      for (int st = 0; st < 256; st++) begin
        k = {n1, 8'(st)};
        if (b.present(2, k) || !b.m.first_free(1, k, fb, fa, fs)) continue;
        if (fb == bk && fa == a && fs == 1 - s) begin
          pick = i;
          return 1;
        end
      end
    end
    k    = '0;
    pick = -1;
    return 0;
  endfunction

  task automatic look_burst(bit [11:0] vrf, bit [31:0] dst, int count);
    for (int i = 0; i < count; i++) b.lookup(vrf, dst);
    b.drain_lookups();
  endtask

  function automatic bit [31:0] level_mask(int l);
    return 32'hFFFFFFFF << (32 - 8 * l);
  endfunction

  // a parent node of level l and a request that reaches it
  task automatic reached_parent(int l, output bit [11:0] parent, output bit [11:0] vrf,
                                output bit [31:0] dst);
    if (l == 1) begin
      parent = 12'hC00 + 12'(b.rnd() % 512);
      vrf = parent;
      dst = b.rnd();
    end else begin
      parent = b.new_node();
      b.reach(l, parent, 8'd0, vrf, dst);
    end
  endtask

  // Stash entries of level l under one parent, in index order. Each one is laid out by raw
  // writes in slot 0 of a full bank 0 word, with its bank 1 word full too, and is pushed
  // into the stash by a key of the same two words at kick limit 1.
  task automatic stash_under(int l, int count, output bit [11:0] vrf, output bit [31:0] dst,
                             ref bit [19:0] stashed [$], ref bit [19:0] pushers [$]);
    bit [11:0] parent;
    bit [19:0] s;
    bit [19:0] k;
    int        a0;
    int        a1;
    int        found;
    int        r;

    reached_parent(l, parent, vrf, dst);
    b.set_kick_limit(1);
    stashed.delete();
    pushers.delete();
    for (int i = 0; i < count; i++) begin
      found = 0;
      for (int t = 0; t < 512 && !found; t++) begin
        s  = {parent, 8'(b.rnd())};
        a0 = b.m.hash(l - 1, 0, s);
        a1 = b.m.hash(l - 1, 1, s);
        found = !b.present(l, s) && !b.planned_key.exists(l * (1 << 20) + int'(s)) &&
                b.word_open(l, 0, a0) && b.word_open(l, 1, a1);
      end
      if (!found) begin
        b.fail("bench: no stride of the parent has two empty words");
        return;
      end
      b.planned_key[l * (1 << 20) + int'(s)] = 1;
      b.take_word_at(l, 0, a0);
      b.take_word_at(l, 1, a1);
      b.raw_write(l, 0, a0, {encode(b.entry_for(l, b.key_beside(l, 0, a0), 16'(b.rnd()))),
                             encode(b.entry_for(l, s, 16'h5000 + 16'(256 * l + i)))});
      b.raw_write(l, 1, a1, {encode(b.entry_for(l, b.key_beside(l, 1, a1), 16'(b.rnd()))),
                             encode(b.entry_for(l, b.key_beside(l, 1, a1), 16'(b.rnd())))});
      k = b.key_in(l, a0, a1);
      b.insert(l, k, 1'(b.rnd()), 12'(b.rnd()), 1'b1, 16'h6000 + 16'(256 * l + i), b.plen_for(l), r);
      b.expect_result(r, RES_STASHED, $sformatf("push of a level-%0d entry into the stash", l));
      stashed.push_back(s);
      pushers.push_back(k);
      b.add_pattern(vrf, b.dst_at(l, dst, s[7:0]), level_mask(l));
    end
  endtask

  // two lookups of each key of level l under the path of vrf/dst
  task automatic look_each(int l, bit [11:0] vrf, bit [31:0] dst, ref bit [19:0] keys [$]);
    foreach (keys[i]) begin
      b.lookup(vrf, b.dst_at(l, dst, keys[i][7:0]));
      b.lookup(vrf, b.dst_at(l, dst, keys[i][7:0]));
    end
    b.drain_lookups();
  endtask

  // A kick chain of level l laid out by raw writes. Words W1 to Wn alternate banks from
  // bank 0 and are full. The victim of step j sits in slot (j-1) mod 2 of Wj and has its
  // other bucket in W(j+1). The last victim has it in W(back), or in a new word that is
  // full (back 0), empty (-1), or free in slot 0 (-2) or in slot 1 (-3) only. The key k has
  // the buckets W1 and W2.
  // Consecutive words are chosen among the pairs that have keys. At the steps set in
  // twisted the victim sits in the other slot, beside an uncorrectable entry.
  task automatic designed_chain(int l, int n, int back, output bit [19:0] k,
                                ref bit [19:0] victims [$], ref int addr [$],
                                input bit [16:0] twisted = '0);
    int         bk;
    int         vs;
    int         next;
    int         last;
    int         a;
    bit         ok;
    bit [19:0]  v;
    bit [19:0]  f;
    bit [127:0] w;

    if (back > 0 && (back - 1) % 2 != n % 2) b.fail("bench: the chain comes back to a word of its own bank");
    ok = 0;
    for (int attempt = 0; attempt < 20 && !ok; attempt++) begin
      addr.delete();
      addr.push_back(-1);
      addr.push_back(int'(b.rnd() % 256));
      ok = b.word_open(l, 0, addr[1]);
      for (int j = 1; j <= n && ok; j++) begin
        bk = (j - 1) % 2;
        a  = int'(b.rnd() % 256);
        ok = 0;
        for (int t = 0; t < 256 && !ok; t++) begin
          a  = (a + 1) % 256;
          ok = b.pair_ok(l, bk, addr[j], a);
          if (j < n || back <= 0) ok = ok && b.word_open(l, 1 - bk, a);
          if (j == n && back > 0) ok = ok && a == addr[back];
          else for (int i = 2 - bk; i <= j; i += 2) if (addr[i] == a) ok = 0;
          if (j == n - 1 && back > 0) ok = ok && b.pair_ok(l, 1 - bk, a, addr[back]);
        end
        if (j < n) addr.push_back(a);
        else last = a;
      end
    end
    if (!ok) begin
      b.fail($sformatf("bench: no layout found for a chain of %0d words", n));
      return;
    end
    for (int j = 1; j <= n; j++) b.take_word_at(l, (j - 1) % 2, addr[j]);
    if (back <= 0) b.take_word_at(l, n % 2, last);

    victims.delete();
    for (int j = 1; j <= n; j++) begin
      bk   = (j - 1) % 2;
      next = (j < n) ? addr[j + 1] : last;
      v    = (bk == 0) ? b.key_in(l, addr[j], next) : b.key_in(l, next, addr[j]);
      f    = b.key_beside(l, bk, addr[j]);
      vs   = twisted[j] ? 1 - bk : bk;
      victims.push_back(v);
      w[64 * vs +: 64]       = encode(b.entry_for(l, v, 16'(b.rnd())));
      w[64 * (1 - vs) +: 64] = encode(b.entry_for(l, f, 16'(b.rnd())));
      if (twisted[j]) w[64 * (1 - vs) +: 64] ^= 64'h0010_0000_0400_0000;
      b.raw_write(l, bk, addr[j], w);
    end
    if (back == 0 || back < -1) begin
      bk = n % 2;
      for (int s = 0; s < 2; s++)
        w[64 * s +: 64] = encode(b.entry_for(l, b.key_beside(l, bk, last), 16'(b.rnd())));
      if (back < -1) w[64 * (-2 - back) +: 64] = '0;
      b.raw_write(l, bk, last, w);
    end
    k = b.key_in(l, addr[1], addr[2]);
  endtask

  // an insert of k whose result and kicks the layout fixes, checked against the model first
  task automatic chain_insert(int l, bit [19:0] k, int result, int kicks, string what);
    cmd_rec_t  rec;
    bit [56:0] e;
    int        r;
    bit [31:0] d;
    e   = b.entry_for(l, k, 16'(b.rnd()));
    rec = b.m.try_insert(l - 1, k, e, int'(b.m.control[4:0]));
    if (int'(rec.result) != result || int'(rec.kicks) != kicks)
      b.fail($sformatf("bench: %s gives result %0d with %0d kicks in the model", what, rec.result,
                       rec.kicks));
    b.insert(l, k, e_cvalid(e), e_child(e), 1'b1, e_nh(e), e_plen(e), r);
    b.expect_result(r, result, what);
    b.rd(A_STATUS, d);
    b.expect_eq(32'(d[12:8]), 32'(kicks), {what, ": STATUS.kicks"});
  endtask

  // A chain of level l to the kick limit, with every victim looked up in turn so that
  // each one is seen in the carry register between its kick and the next write. A key
  // that is in no bank takes its turn too, and must not match the carry register.
  task automatic carry_rounds(int l, int lim, bit [16:0] twisted = '0);
    bit [19:0] k;
    bit [19:0] victims [$];
    int        words [$];
    bit [11:0] vrf;
    bit [31:0] dst;
    int        r;

    designed_chain(l, lim, 0, k, victims, words, twisted);
    b.rounds.delete();
    b.round_pos = 0;
    foreach (victims[j]) begin
      if (l == 1) begin
        vrf = victims[j][19:8];
        dst = {victims[j][7:0], 24'(b.rnd())};
      end else begin
        b.reach(l, victims[j][19:8], victims[j][7:0], vrf, dst);
      end
      b.round_lookup(vrf, dst);
    end
    dst[39 - 8*l -: 8] = ~dst[39 - 8*l -: 8];
    if (b.present(l, {(l == 1) ? vrf : victims[lim - 1][19:8], dst[39 - 8*l -: 8]}))
      b.fail("bench: the key meant to be absent is present");
    b.round_lookup(vrf, dst);
    if (l == 1) b.round_lookup(k[19:8], {k[7:0], 24'(b.rnd())});
    b.round_gap(1);
    b.set_kick_limit(lim);
    b.traffic_rate = 1000;
    chain_insert(l, k, RES_STASHED, lim, $sformatf("level-%0d chain to the kick limit", l));
    b.traffic_rate = 0;
    b.drain_lookups();
    b.rounds.delete();
    b.read_touched();
    b.remove(l, victims[lim - 1], r);
    b.expect_result(r, RES_DELETED, "delete of the stashed victim");
  endtask

  // a chain whose word at step j has both slots uncorrectable ends at that step
  task automatic blocked_chain(int l, int j, int result);
    bit [19:0]  k;
    bit [19:0]  victims [$];
    int         words [$];
    bit [127:0] w;

    designed_chain(l, j + 1, -1, k, victims, words);
    w = b.m.mem[l - 1][(j - 1) % 2][words[j]] ^ {64'h1000_0000_0000_0200, 64'h0000_0200_0000_0008};
    b.raw_write(l, (j - 1) % 2, words[j], w);
    chain_insert(l, k, result, j - 1, $sformatf("chain that meets two uncorrectable slots at step %0d", j));
    b.read_touched();
  endtask

  // Full stash of level l. Every entry is looked up, replaced in place with its child and
  // next hop bits inverted, and two are deleted by index. Deleting every pusher then lets
  // the drain move each entry back into a bank word, and the entries are pushed again with
  // their first fields. With chains set, searches with the stash full come first: back to
  // each recorded step from the next step (1) or from two steps later (2).
  task automatic stash_sweep(int l, int chains);
    bit [11:0] vrf;
    bit [31:0] dst;
    bit [31:0] d;
    bit [19:0] stashed [$];
    bit [19:0] pushers [$];
    bit [19:0] victims [$];
    bit [56:0] first [$];
    int        words [$];
    bit [19:0] k;
    bit [56:0] e;
    int        r;

    b.patterns.delete();
    b.traffic_rate = 300;
    stash_under(l, b.m.stash_depth, vrf, dst, stashed, pushers);
    first.delete();
    foreach (stashed[i]) first.push_back(b.entry_of(l, stashed[i]));
    b.rd(A_STASH_USED, d);
    look_each(l, vrf, dst, stashed);
    foreach (stashed[i]) begin
      e = first[i];
      b.insert(l, stashed[i], ~e_cvalid(e), ~e_child(e), 1'(i % 2 == 0), ~e_nh(e), b.plen_for(l), r);
      b.expect_result(r, RES_REPLACED, "insert of a key held in the stash");
    end
    look_each(l, vrf, dst, stashed);

    if (chains > 0) begin
      b.traffic_rate = 0;
      b.drain_lookups();
      b.set_kick_limit(16);
      for (int p = 0; p < ((chains == 1) ? 14 : 12); p++) begin
        designed_chain(l, p + 2 * chains, p + 1, k, victims, words);
        chain_insert(l, k, RES_TABLE_FULL, p + 2 * chains,
                     $sformatf("search back to step %0d from step %0d", p + 1, p + 2 * chains + 1));
      end
      designed_chain(l, 16, 0, k, victims, words);
      chain_insert(l, k, RES_TABLE_FULL, 16, "search to the kick limit");
      b.traffic_rate = 300;
      designed_chain(l, 16, -1, k, victims, words);
      chain_insert(l, k, RES_INSERTED, 16, "search and chain of 16 kicks");
      b.read_touched();
      for (int back = -3; back <= -1; back++) begin
        designed_chain(l, 4 - back, back, k, victims, words);
        chain_insert(l, k, RES_INSERTED, 4 - back, "search and chain into a word with a free slot");
        b.read_touched();
      end
      blocked_chain(l, 1, RES_TABLE_FULL);
      blocked_chain(l, 3, RES_TABLE_FULL);
    end

    b.remove(l, stashed[b.m.stash_depth - 1], r);
    b.expect_result(r, RES_DELETED, "delete of the last stash entry");
    b.remove(l, stashed[7], r);
    b.expect_result(r, RES_DELETED, "delete of a stash entry");
    look_each(l, vrf, dst, stashed);
    foreach (pushers[i]) begin
      b.remove(l, pushers[i], r);
      b.expect_result(r, RES_DELETED, "delete that frees the word of a stash entry");
      b.read_touched();
    end
    b.rd(A_STASH_USED, d);
    look_each(l, vrf, dst, stashed);

    // pushed again with the first fields
    b.set_kick_limit(1);
    foreach (stashed[i]) begin
      e = first[i];
      b.insert(l, stashed[i], e_cvalid(e), e_child(e), e_nhv(e), e_nh(e), e_plen(e), r);
      b.insert(l, pushers[i], 1'(b.rnd()), 12'(b.rnd()), 1'b1, 16'(b.rnd()), b.plen_for(l), r);
      b.expect_result(r, RES_STASHED, "second push into the stash");
    end
    look_each(l, vrf, dst, stashed);
    foreach (pushers[i]) begin
      b.remove(l, pushers[i], r);
      b.read_touched();
    end
    look_each(l, vrf, dst, stashed);
    b.traffic_rate = 0;
    b.drain_lookups();
  endtask

  // ------------------------------------------------------------------
  // Run: fill
  // ------------------------------------------------------------------

  task automatic t_fill();
    int        words [$];
    int        bk;
    int        a;
    int        s;
    bit [19:0] victim;
    bit [19:0] keys [$];
    bit [19:0] cl [$];
    bit [19:0] k;
    bit [31:0] d;
    int        r;
    int        n;

    b.bring_up();

    // every victim stays visible while chains run to the kick limit
    for (int l = 1; l <= 4; l++)
      for (int lim = 2; lim <= 5; lim += (l == 1) ? 1 : 3) carry_rounds(l, lim);

    // victims taken from the other slot of words with an uncorrectable entry
    carry_rounds(1, 6, 17'h0007E);
    carry_rounds(1, 6, 17'h0007E);
    carry_rounds(3, 4, 17'h0001E);
    blocked_chain(1, 1, RES_STASHED);
    blocked_chain(1, 3, RES_STASHED);

    // KICK_LIMIT written while a chain runs serves the next command only
    b.set_kick_limit(16);
    designed_chain(1, 16, -1, k, cl, words);
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h1616, 6'd8);
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cmd_pinned = 1;
    b.wr(A_CONTROL, 32'd1);
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "chain of 16 kicks with KICK_LIMIT written to 1 meanwhile");
    b.rd(A_STATUS, d);
    b.expect_eq(32'(d[12:8]), 32'd16, "STATUS.kicks of a chain with KICK_LIMIT written meanwhile");
    b.read_touched();
    b.clear_table();
    stash_sweep(1, 0);
    b.set_kick_limit(16);
    b.patterns.delete();
    b.clear_table();
    b.traffic_rate = 350;

    // bulk load of level 1 until the first entry goes to the stash
    b.load_entry(20'd0, 1'b0, '0, 1'b1, 16'h1234, 6'd6);
    while (b.m.stash_used(0) == 0 && keys.size() < 1024) begin
      k = b.fresh_key(1);
      b.wr(A_KEY, {12'd0, k});
      b.command(b.cmd_word(OP_INSERT, 1), r);
      keys.push_back(k);
      if (keys.size() % 8 == 0) b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    end
    $display("fill: %0d entries at level 1 before the first stash entry", keys.size());
    b.rd(A_STASH_USED, d);

    // R6: clusters sharing both buckets fill the stash
    fill_stash(1, cl);
    b.rd(A_STASH_USED, d);

    // R15: an unplaceable key under lookups of it ends TABLE_FULL and writes nothing
    if (!pick_cluster_key(1, RES_TABLE_FULL, cl, k)) b.fail("bench: no unplaceable key found");
    for (int i = 0; i < 12; i++) b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.traffic_rate = 700;
    b.cycle(30);
    b.insert(1, k, 1'b0, '0, 1'b1, 16'hDEAD, 6'd8, r);
    b.expect_result(r, RES_TABLE_FULL, "insert of an unplaceable key with the stash full");
    b.cycle(30);
    b.traffic_rate = 350;
    b.read_buckets(1, k);

    // a sixth of the entries deleted, then the stash filled again
    foreach (keys[i]) begin
      if (i % 6 != 0 || !b.present(1, keys[i])) continue;
      b.set_reg(A_KEY, {12'd0, keys[i]});
      b.command(b.cmd_word(OP_DELETE, 1), r);
    end
    b.rd(A_STASH_USED, d);
    fill_stash(1, cl);

    // R6: with the stash full, inserts that one and two kicks place
    for (int want = 1; want <= 2; want++) begin
      if (!b.find_kick_key(1, want, 16, RES_INSERTED, k)) begin
        b.fail($sformatf("bench: no key found that %0d kicks place", want));
        continue;
      end
      b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
      victim = e_key(b.m.dec_d[0][0][b.m.hash(0, 0, k)][b.m.is_uncorr(0, 0, b.m.hash(0, 0, k), 0)]);
      b.insert(1, k, 1'b0, '0, 1'b1, 16'hA000 + 16'(want), 6'd5, r);
      b.expect_result(r, RES_INSERTED, "insert with kicks and the stash full");
      b.read_touched();
      keys.push_back(k);

      // the carry register is empty once the victim is placed
      b.remove(1, victim, r);
      b.expect_result(r, RES_DELETED, "delete of a kicked entry");
      look_burst(victim[19:8], {victim[7:0], 24'd0}, 3);
    end

    // a replace under traffic, then its delete
    n = int'(b.rnd() % 32'(keys.size()));
    while (!b.present(1, keys[n])) n = (n + 1) % keys.size();
    k = keys[n];
    for (int i = 0; i < 6; i++) b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.insert(1, k, 1'b0, '0, 1'b1, 16'hBEEF, 6'd7, r);
    b.expect_result(r, RES_REPLACED, "insert of a present key");
    b.cycle(40);
    b.remove(1, k, r);
    b.expect_result(r, RES_DELETED, "delete of a replaced key");

    // R6: the neighbours of the stash entries deleted, so that the drains empty the stash
    cl.delete();
    for (int i = 0; i < b.m.stash_depth; i++)
      if (b.m.stash[0][i][56]) cl.push_back(e_key(b.m.stash[0][i]));
    foreach (cl[i]) begin
      if (b.m.find_key(0, cl[i], bk, a, s, n) != 2) continue;
      a = b.m.hash(0, 0, cl[i]);
      if (b.m.is_uncorr(0, 0, a, 0) || !b.m.dec_d[0][0][a][0][56]) continue;
      b.remove(1, e_key(b.m.dec_d[0][0][a][0]), r);
      b.expect_result(r, RES_DELETED, "delete beside a stashed key");
    end
    b.rd(A_STASH_USED, d);

    // R6: most entries deleted
    n = 0;
    foreach (keys[i]) begin
      if (b.rnd() % 100 >= 85 || !b.present(1, keys[i])) continue;
      b.remove(1, keys[i], r);
      n++;
      if (n % 40 == 0) b.rd(A_STASH_USED, d);
    end
    b.rd(A_STASH_USED, d);
    for (int i = 0; i < 20; i++) begin
      k = b.fresh_key(1);
      b.insert(1, k, 1'b0, '0, 1'b1, 16'hB000 + 16'(i), 6'd3, r);
      b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    end

    // level 4: with kick limit 2 the read-only search ends at the limit
    b.set_kick_limit(2);
    b.cluster_keys(4, b.fresh_key(4), cl);
    r = RES_NONE;
    foreach (cl[i]) begin
      if (r == RES_TABLE_FULL) break;
      b.insert(4, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(4), r);
      if (r == RES_STASHED) b.rd(A_STASH_USED, d);
    end
    b.expect_result(r, RES_TABLE_FULL, "cluster at level 4");
    b.read_buckets(4, cl[0]);
    b.remove(4, cl[0], r);
    b.rd(A_STASH_USED, d);
    b.read_touched();

    // full stashes of the deeper levels
    b.traffic_rate = 0;
    b.drain_lookups();
    b.patterns.delete();
    b.clear_table();
    for (int l = 2; l <= 4; l++) stash_sweep(l, l - 2);
    b.finale();
  endtask

  // Two words of level l, one per bank, each holding one entry of each of two parents.
  // Every bit of every entry is flipped in turn, with a raw read of each word and lookups
  // of all four entries. Then each slot takes a corrected and a double error while the
  // other slot is deleted.
  task automatic ecc_sweep(int l);
    bit [11:0]  parent [2];
    bit [11:0]  vrf [2];
    bit [31:0]  dst [2];
    bit [19:0]  key [2][2];
    bit [56:0]  ent [2][2];
    bit [127:0] clean [2];
    int         addr [2];
    bit [127:0] w;
    bit [31:0]  d;
    int         stride;
    int         y;
    int         r;

    b.patterns.delete();
    for (int p = 0; p < 2; p++) reached_parent(l, parent[p], vrf[p], dst[p]);
    for (int bk = 0; bk < 2; bk++) begin
      stride = -1;
      while (stride < 0) begin
        addr[bk] = b.take_word(l, bk);
        stride   = 0;
        for (int p = 0; p < 2; p++) begin
          y = b.stride_to(l, bk, parent[p], addr[bk]);
          key[bk][p] = {parent[p], 8'(y)};
          if (y < 0 || b.present(l, key[bk][p]) || (bk == 1 && key[1][p] == key[0][p])) stride = -1;
        end
      end
      for (int p = 0; p < 2; p++) begin
        ent[bk][p] = b.entry_for(l, key[bk][p], 16'h9000 + 16'(64 * l + 4 * bk + p));
        b.add_pattern(vrf[p], b.dst_at(l, dst[p], key[bk][p][7:0]), level_mask(l));
      end
      clean[bk] = {encode(ent[bk][1]), encode(ent[bk][0])};
      b.raw_write(l, bk, addr[bk], clean[bk]);
    end

    // single errors at every position
    b.traffic_rate = 500;
    for (y = 0; y < 64; y++)
      for (int bk = 0; bk < 2; bk++) begin
        w = clean[bk];
        w[(y + 32 * bk) % 64]           = ~w[(y + 32 * bk) % 64];
        w[64 + (y + 32 * bk + 16) % 64] = ~w[64 + (y + 32 * bk + 16) % 64];
        b.raw_write(l, bk, addr[bk], w);
        b.raw_read(l, bk, addr[bk], w);
      end
    b.traffic_rate = 0;
    b.drain_lookups();

    // writes beside a corrected and beside an uncorrectable entry
    for (int bk = 0; bk < 2; bk++)
      for (int s = 0; s < 2; s++) begin
        w = clean[bk];
        y = int'(b.rnd() % 57);
        w[64 * s + y] = ~w[64 * s + y];
        b.raw_write(l, bk, addr[bk], w);
        b.remove(l, key[bk][1 - s], r);
        b.expect_result(r, RES_DELETED, "delete beside a corrected entry");
        b.raw_read(l, bk, addr[bk], w);
        look_burst(vrf[s], b.dst_at(l, dst[s], key[bk][s][7:0]), 2);

        w = clean[bk];
        y = int'(b.rnd() % 64);
        w[64 * s + y] = ~w[64 * s + y];
        y = (y + 1 + int'(b.rnd() % 63)) % 64;
        w[64 * s + y] = ~w[64 * s + y];
        b.raw_write(l, bk, addr[bk], w);
        look_burst(vrf[s], b.dst_at(l, dst[s], key[bk][s][7:0]), 2);
        look_burst(vrf[1 - s], b.dst_at(l, dst[1 - s], key[bk][1 - s][7:0]), 2);
        b.rd(A_ECC_LOC, d);
        b.expect_eq(d, {1'b1, 19'd0, 2'(l - 1), 1'(bk), 1'(s), 8'(addr[bk])},
                    "ECC_LOCATION of a double error");
        b.remove(l, key[bk][1 - s], r);
        b.expect_result(r, RES_DELETED, "delete beside an uncorrectable entry");
        b.raw_read(l, bk, addr[bk], w);
        b.raw_write(l, bk, addr[bk], clean[bk]);
      end
    b.rd(A_ECC_CORR, d);
    b.rd(A_ECC_UNCORR, d);
  endtask

  // ------------------------------------------------------------------
  // Run: ecc
  // ------------------------------------------------------------------

  task automatic t_ecc();
    bit [11:0]  vrf [$];
    bit [31:0]  dst [$];
    bit [19:0]  k1 [$];
    bit [19:0]  k2 [$];
    bit [11:0]  n1;
    bit [11:0]  n2;
    bit [31:0]  d;
    bit [31:0]  pd;
    bit [127:0] w;
    bit [19:0]  k;
    bit [19:0]  cl [$];
    int         bk;
    int         a;
    int         s;
    int         r;
    int         ub;
    int         ua;
    int         us;
    int         pick;

    b.bring_up();

    // two-level routes
    for (int i = 0; i < 10; i++) begin
      vrf.push_back(12'h200 + 12'(i));
      dst.push_back(b.rnd());
      b.put_route(1, vrf[i], dst[i][31:24], 1, 1, n1);
      b.put_route(2, n1, dst[i][23:16], 0, 1, n2);
      k1.push_back({vrf[i], dst[i][31:24]});
      k2.push_back({n1, dst[i][23:16]});
    end
    foreach (vrf[i]) look_burst(vrf[i], dst[i], 2);
    b.rd(A_ECC_CORR, d);
    b.rd(A_ECC_UNCORR, d);
    b.rd(A_ECC_LOC, d);

    // single errors: a data bit, a Hamming check bit, the overall parity bit
    corrupt(2, k2[0], 9, -1, bk, a, s);
    for (int i = 0; i < 5; i++) b.lookup(vrf[0], dst[0]);
    b.cycle(12);
    b.rd(A_ECC_CORR, d);
    b.drain_lookups();
    b.rd(A_ECC_CORR, d);
    corrupt(2, k2[1], 59, -1, bk, a, s);
    corrupt(1, k1[2], 63, -1, bk, a, s);
    look_burst(vrf[1], dst[1], 3);
    look_burst(vrf[2], dst[2], 3);
    b.rd(A_ECC_CORR, d);
    b.rd(A_ECC_UNCORR, d);

    // a corrected entry can be replaced and deleted
    b.insert(2, k2[1], 1'b0, '0, 1'b1, 16'h1111, 6'd16, r);
    b.expect_result(r, RES_REPLACED, "insert over a corrected entry");
    look_burst(vrf[1], dst[1], 2);
    b.remove(1, k1[2], r);
    b.expect_result(r, RES_DELETED, "delete of a corrected entry");
    look_burst(vrf[2], dst[2], 2);
    b.rd(A_ECC_CORR, d);

    // double error: the entry never matches, and is counted and located
    corrupt(2, k2[3], 4, 30, ub, ua, us);
    look_burst(vrf[3], dst[3], 4);
    b.rd(A_ECC_UNCORR, d);
    b.rd(A_ECC_LOC, d);
    b.expect_eq(d, {1'b1, 19'd0, 2'd1, 1'(ub), 1'(us), 8'(ua)}, "ECC_LOCATION of the double error");
    b.remove(2, k2[3], r);
    b.expect_result(r, RES_NOT_FOUND, "delete of an uncorrectable entry");
    b.rd(A_ECC_UNCORR, d);

    // R2: an insert into the other slot keeps the uncorrectable slot raw
    if (!neighbour_key(ub, ua, us, k1, k, pick)) b.fail("bench: no key shares the word of the double error");
    else begin
      pd = dst[pick];
      pd[23:16] = k[7:0];
      b.insert(2, k, 1'b0, '0, 1'b1, 16'h2222, 6'd14, r);
      b.raw_read(2, ub, ua, w);
      look_burst(vrf[pick], pd, 3);
      look_burst(vrf[3], dst[3], 3);
      b.rd(A_ECC_UNCORR, d);
      b.rd(A_ECC_LOC, d);
      b.remove(2, k, r);
      b.expect_result(r, RES_DELETED, "delete beside an uncorrectable slot");
      b.raw_read(2, ub, ua, w);
      look_burst(vrf[pick], pd, 2);
    end

    // a corrected neighbour is written back corrected
    pick = -1;
    for (int i = 6; i < 10 && pick < 0; i++)
      if (b.m.find_key(1, k2[i], bk, a, s, r) == 1 && bk == 0 && b.m.is_free(1, 0, a, 1 - s))
        pick = i;
    if (pick < 0) b.fail("bench: no level-2 entry alone in a bank 0 word");
    else begin
      corrupt(2, k2[pick], 17, -1, bk, a, s);
      look_burst(vrf[pick], dst[pick], 2);
      n2 = 12'(pick);
      if (!neighbour_key(bk, a, s, k1, k, pick)) b.fail("bench: no key shares the corrected word");
      else begin
        pd = dst[pick];
        pd[23:16] = k[7:0];
        b.insert(2, k, 1'b0, '0, 1'b1, 16'h3333, 6'd15, r);
        b.raw_read(2, bk, a, w);
        look_burst(vrf[n2], dst[n2], 2);
        look_burst(vrf[pick], pd, 2);
        b.rd(A_ECC_CORR, d);
      end
    end

    // a single error on the valid bit leaves the entry in use, for inserts and the drain
    b.set_kick_limit(2);
    b.cluster_keys(4, b.fresh_key(4), cl);
    for (int i = 0; i < 6; i++) b.insert(4, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(4), r);
    corrupt(4, cl[1], 56, -1, bk, a, s);
    b.insert(4, cl[6], 1'b0, '0, 1'b1, 16'h4646, 6'd30, r);
    b.read_touched();
    if (b.m.find_key(3, cl[2], bk, a, s, r) == 1) corrupt(4, cl[2], 56, -1, bk, a, s);
    b.remove(4, cl[0], r);
    b.read_buckets(4, cl[0]);
    b.rd(A_STASH_USED, d);

    // two levels report uncorrectable entries at the same edge
    corrupt(1, k1[5], 2, 40, bk, a, s);
    b.lookup(vrf[3], dst[3]);
    b.gap(4);
    b.lookup(vrf[5], dst[5]);
    b.drain_lookups();
    b.rd(A_ECC_UNCORR, d);
    b.rd(A_ECC_LOC, d);
    b.expect_eq(32'(d[11:10]), 32'd0, "ECC_LOCATION.level when two levels report together");

    // kick victims skip uncorrectable slots
    b.set_kick_limit(3);
    b.cluster_keys(3, b.fresh_key(3), cl);
    for (int i = 0; i < 4; i++) b.insert(3, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(3), r);
    corrupt(3, cl[0], 11, 12, bk, a, s);
    b.insert(3, cl[4], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(3), r);
    b.read_touched();
    corrupt(3, cl[1], 20, 50, bk, a, s);
    b.insert(3, cl[5], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(3), r);
    b.read_touched();
    for (int i = 6; i < cl.size() && r != RES_TABLE_FULL; i++)
      b.insert(3, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(3), r);
    b.read_buckets(3, cl[0]);
    b.remove(3, cl[2], r);
    b.read_touched();
    b.rd(A_STASH_USED, d);
    b.rd(A_ECC_CORR, d);
    b.rd(A_ECC_UNCORR, d);

    b.clear_table();
    for (int l = 1; l <= 4; l++) ecc_sweep(l);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: core_reset
  // ------------------------------------------------------------------

  // a write and a read accepted at edge E, with core_rst_n first sampled low at E + lag
  task automatic write_into_reset(bit [11:0] a, bit [31:0] v, int lag, bit release_cfg,
                                  output int id, output int rid);
    id  = b.post_write(a, v, 4'hF, 0, 0, lag % 3);
    rid = b.post_read(A_KEY, 0, 1 + lag % 2);
    while (!(b.d_awvalid && b.d_wvalid)) b.cycle();
    b.cycle(lag);
    b.core_reset(3, release_cfg);
    b.wait_op(id);
    b.wait_op(rid);
  endtask

  task automatic t_core_reset();
    bit [19:0]  cl [$];
    bit [19:0]  deep [$];
    bit [19:0]  stashed [$];
    bit [19:0]  pushers [$];
    bit [11:0]  vrf;
    bit [19:0]  k0;
    bit [31:0]  dst;
    bit [31:0]  d;
    bit [127:0] w;
    int         r;
    int         id;
    int         rid;
    int         expect_status;

    b.bring_up();
    for (int round = 0; round < 3; round++) begin
      b.patterns.delete();
      b.route_child.delete();
      for (int i = 0; i < 4; i++) begin
        dst = b.rnd();
        b.put_path(12'h400 + 12'(i), dst, 1 + i % 4, 0);
        b.add_pattern(12'h400 + 12'(i), dst, 32'hFFFFFFFF);
      end

      // R3: stash entries of every level answer lookups before the reset
      stash_cluster(1, 2 + round, cl);
      deep.delete();
      for (int l = 2; l <= 4; l++) begin
        stash_under(l, 1 + round % 2, vrf, dst, stashed, pushers);
        look_each(l, vrf, dst, stashed);
        foreach (stashed[i]) deep.push_back(stashed[i]);
      end
      b.rd(A_STASH_USED, d);
      b.traffic_rate = 800;
      b.cycle(100);

      // a level-1 insert stalled by full load, aborted by the reset
      if (round == 2) begin
        b.traffic_rate = 1000;
        b.load_entry(b.fresh_key(1), 1'b0, '0, 1'b1, 16'h5A5A, 6'd4);
        b.issue_command(b.cmd_word(OP_INSERT, 1));
        b.cycle(40);
        b.rd(A_STATUS, d);
        if (d[0]) b.cmd_pinned = 1;
      end

      // R14: operands, then a command accepted as the reset comes
      k0 = b.fresh_key(1);
      b.add_pattern(k0[19:8], {k0[7:0], 24'd0}, 32'hFF000000);
      b.add_pattern(12'h000, 32'd0, 32'h00FFFFFF);
      b.load_entry(k0, 1'b0, '0, 1'b1, 16'h0BAD, 6'd8);
      w = {encode(make_entry(k0[19:8], k0[7:0], 1'b0, '0, 1'b1, 16'h0BAD, 6'd8)),
           encode(make_entry(12'h000, 8'h00, 1'b0, '0, 1'b1, 16'h0BAD, 6'd8))};
      for (int i = 0; i < 4; i++) b.set_reg(A_RAW_DATA0 + 12'(4 * i), w[32*i +: 32]);
      b.wait_quiet();
      write_into_reset(A_CMD, (round == 1) ? b.cmd_word(OP_RAW_WRITE, 1, 0, b.m.hash(0, 0, k0))
                                           : b.cmd_word(OP_INSERT, 1),
                       (round == 2) ? 3 : 2 * round, round != 1, id, rid);
      expect_status = (round < 2) ? ST_SLVERR : ST_OKAY;
      if (b.ops[id].status != expect_status)
        b.fail($sformatf("command write across the reset: status %0d, expected %0d",
                         b.ops[id].status, expect_status));
      if (b.ops[rid].status != ST_SLVERR)
        b.fail("a read held across the reset must be answered with SLVERR");

      // commands are rejected during the reset clear; lookups miss
      b.cycle(40);
      b.set_reg(A_KEY, 32'h00ABCDE);
      b.wr(A_CMD, b.cmd_word(OP_INSERT, 1));
      b.rd(A_STATUS, d);
      if (!d[3] || !d[2]) b.fail("an insert during the reset clear must be rejected");
      b.rd(A_CONTROL, d);
      b.wait_clear_done();

      // R3, R14: no stash entry, operand or command survives the reset
      b.traffic_rate = 800;
      b.cycle(100);
      b.rd(A_STASH_USED, d);
      b.rd(A_LOOKUP_CNT, d);
      b.rd(A_KEY, d);
      b.traffic_rate = 0;
      b.drain_lookups();
      b.read_buckets(1, k0);
      b.read_buckets(1, 20'h00000);
      b.read_buckets(1, cl[0]);
      look_burst(cl[0][19:8], {cl[0][7:0], 24'd0}, 2);
      foreach (deep[i]) begin
        b.reach(2 + i / (1 + round % 2), deep[i][19:8], deep[i][7:0], vrf, dst);
        look_burst(vrf, dst, 2);
      end
    end
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: cfg_reset
  // ------------------------------------------------------------------

  task automatic t_cfg_reset();
    bit [19:0] cl [$];
    bit [31:0] dst;
    bit [31:0] d;
    int        id;
    int        r;

    b.bring_up();
    for (int i = 0; i < 6; i++) begin
      dst = b.rnd();
      b.put_path(12'h500 + 12'(i), dst, 4, 0);
      b.add_pattern(12'h500 + 12'(i), dst, 32'hFFFFFFFF);
      b.add_pattern(12'h500 + 12'(i), dst, 32'hFFFF0000);
    end
    b.traffic_rate = 700;
    b.cycle(100);

    // a kick chain goes on through a cfg reset
    b.set_kick_limit(16);
    b.cluster_keys(1, b.fresh_key(1), cl);
    for (int i = 0; i < 4; i++) begin
      b.insert(1, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(1), r);
      b.add_pattern(cl[i][19:8], {cl[i][7:0], 24'd0}, 32'hFF000000);
    end
    b.load_entry(cl[4], 1'b0, '0, 1'b1, 16'h4444, 6'd4);
    b.add_pattern(cl[4][19:8], {cl[4][7:0], 24'd0}, 32'hFF000000);
    b.traffic_rate = 1000;
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cfg_reset(3);
    b.traffic_rate = 700;
    b.poll_command(r);
    b.read_touched();

    // writes accepted at each cfg_clk edge around the reset request
    for (int off = 0; off < 4; off++) begin
      while (b.cyc % 2 == 0) b.cycle();
      id = b.post_write(A_KEY, 32'h00010 + 32'(off));
      b.cycle(2 * off);
      b.cfg_reset(2);
      b.rd_check(A_KEY);
    end

    // a write handed over, its response lost
    id = b.post_write(A_KEY, 32'h0001234, 4'hF, 0, 0, 1000);
    while (b.ops[id].w_edge < 0) b.cycle();
    b.cycle(3);
    b.cfg_reset(2);
    b.rd_check(A_KEY);

    // only the write address accepted
    id = b.post_write(A_KEY, 32'h00FFFFF, 4'hF, 0, 1000, 0);
    while (!b.ops[id].a_done) b.cycle();
    b.cycle(5);
    b.cfg_reset(2);
    b.rd_check(A_KEY);

    // only the write data accepted
    id = b.post_write(A_KEY, 32'h0055555, 4'hF, 1000, 0, 0);
    while (!b.ops[id].w_done) b.cycle();
    b.cycle(4);
    b.cfg_reset(3);
    b.rd_check(A_KEY);

    // a read answered, its response lost
    id = b.post_read(A_ID, 0, 1000);
    while (b.ops[id].w_edge < 0) b.cycle();
    b.cfg_reset(2);

    // a read accepted while a write exchange runs
    id = b.post_write(A_ENTRY_NH, 32'h0100ABCD);
    void'(b.post_read(A_KEY));
    b.cycle(6);
    b.cfg_reset(2);
    b.rd_check(A_ENTRY_NH);

    // both resets at once, then a long cfg reset with no access in the slave
    b.cycle(20);
    b.cfg_reset(5);
    b.rd_check(A_ID);
    b.traffic_rate = 0;
    b.drain_lookups();
    b.rd(A_STATUS, d);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: reset_first
  // ------------------------------------------------------------------

  task automatic t_reset_first();
    bit [31:0] dst;
    bit [31:0] d;
    int        id;
    int        ids [$];

    b.bring_up();
    for (int i = 0; i < 6; i++) begin
      dst = b.rnd();
      b.put_path(12'h600 + 12'(i), dst, 1 + i % 4, 1);
      b.add_pattern(12'h600 + 12'(i), dst, 32'hFFFFFFFF);
    end

    // lookups at every edge across a core reset, accesses waiting for its end
    for (int parity = 0; parity < 2; parity++) begin
      b.traffic_rate = 1000;
      b.cycle(50);
      b.set_resets(0, 1);
      b.cycle(6);
      while (((b.cyc + 1) % 2) != parity) b.cycle();
      b.set_resets(1, 1);
      ids.delete();
      ids.push_back(b.post_read(A_STATUS));
      ids.push_back(b.post_write(A_KEY, 32'h0012345));
      foreach (ids[i]) b.wait_op(ids[i]);
      b.rd(A_KEY, d);
      b.expect_eq(d, 32'h0012345, "KEY written in the first cycle after core reset");
      b.wr(A_CMD, b.cmd_word(OP_INSERT, 1));
      b.rd(A_STATUS, d);
      b.rd(A_LOOKUP_CNT, d);
      b.wait_clear_done();
      b.rd(A_STATUS, d);
      b.cycle(60);
      b.rd(A_LOOKUP_CNT, d);
      b.rd(A_HIT_CNT, d);
      b.traffic_rate = 0;
      b.drain_lookups();
      b.route_child.delete();
      for (int i = 0; i < 3; i++) begin
        dst = b.rnd();
        b.put_path(12'h610 + 12'(i), dst, 4, 0);
        b.add_pattern(12'h610 + 12'(i), dst, 32'hFFFFFFFF);
      end
    end

    // a cfg reset, then a write and a read in the first cfg_clk cycle after it
    b.traffic_rate = 600;
    for (int len = 2; len < 4; len++) begin
      b.cfg_reset(len);
      ids.delete();
      ids.push_back(b.post_write(A_ENTRY_CHILD, 32'h00010ABC + 32'(len)));
      ids.push_back(b.post_read(A_ENTRY_CHILD));
      foreach (ids[i]) b.wait_op(ids[i]);
      if (b.ops[ids[1]].rdata != 32'h00010ABC + 32'(len))
        b.fail("a read completed with a write at the same edge returns the new value");
      if (b.ops[ids[1]].w_edge <= b.ops[ids[0]].w_edge)
        b.fail("a write and a read complete together: the write must be handed over first");
      b.set_reg(A_ENTRY_CHILD, 32'd0);
    end

    // both resets together, one with a write held in the slave
    id = b.post_write(A_KEY, 32'h00F0F0F);
    while (!(b.d_awvalid && b.d_wvalid)) b.cycle();
    b.reset_both(2);
    b.wait_op(id);
    b.rd_check(A_KEY);
    b.reset_both(2);
    ids.delete();
    ids.push_back(b.post_read(A_ID));
    ids.push_back(b.post_write(A_CONTROL, 32'd7));
    foreach (ids[i]) b.wait_op(ids[i]);
    b.rd(A_CONTROL, d);
    b.wait_clear_done();
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: race
  // ------------------------------------------------------------------

  task automatic t_race();
    bit [11:0]  bases [9];
    bit [11:0]  ad;
    bit [127:0] w;
    int         bk;
    int         a;
    int         s;
    bit [11:0] vrf;
    bit [31:0] dst;
    bit [11:0] parent;
    bit [7:0]  stride;
    bit [19:0] k;
    bit [19:0] k2;
    bit [19:0] cl [$];
    bit [31:0] mask;
    bit [31:0] d;
    int        r;
    int        l;

    b.bring_up();
    for (l = 1; l <= 4; l++) begin
      b.traffic_rate = 0;
      b.drain_lookups();
      parent = (l == 1) ? 12'hA00 + 12'(l) : b.new_node();
      stride = 8'(b.rnd());
      b.reach(l, parent, stride, vrf, dst);
      k    = {parent, stride};
      mask = 32'hFFFFFFFF << (32 - 8 * l);
      b.patterns.delete();
      for (int i = 0; i < 3; i++) b.add_pattern(vrf, dst, mask);
      b.add_pattern(12'hFFF, 32'd0, 32'd0);
      b.traffic_rate = (l == 1) ? 600 : 1000;
      b.cycle(50);

      // R12: new key, replace, delete, entry without a next hop, delete twice
      b.insert(l, k, 1'b0, '0, 1'b1, 16'h1000 + 16'(l), b.plen_for(l), r);
      b.expect_result(r, RES_INSERTED, "racing insert");
      b.cycle(30);
      b.insert(l, k, l < 4, b.new_node(), 1'b1, 16'h2000 + 16'(l), b.plen_for(l), r);
      b.expect_result(r, RES_REPLACED, "racing replace");
      b.cycle(30);
      b.remove(l, k, r);
      b.expect_result(r, RES_DELETED, "racing delete");
      b.cycle(30);
      b.insert(l, k, 1'b0, '0, 1'b0, 16'h3000 + 16'(l), b.plen_for(l), r);
      b.cycle(30);
      b.insert(l, k, 1'b0, '0, 1'b1, 16'h4000 + 16'(l), b.plen_for(l), r);
      b.cycle(30);
      b.remove(l, k, r);
      b.cycle(30);
      b.remove(l, k, r);
      b.expect_result(r, RES_NOT_FOUND, "second delete");
    end

    // R1: lookups that stop at level 2 pass while deeper entries of another path are rewritten
    b.traffic_rate = 0;
    b.drain_lookups();
    b.route_child.delete();
    vrf = 12'hB01;
    dst = b.rnd();
    b.put_path(vrf, dst, 4, 0);
    parent = b.route_child[1 * (1 << 20) + int'({vrf, dst[31:24]})];
    d = dst;
    d[23:16] = dst[23:16] ^ 8'h5A;
    b.insert(2, {parent, d[23:16]}, 1'b0, '0, 1'b1, 16'h0B0B, 6'd12, r);
    b.patterns.delete();
    b.add_pattern(vrf, dst, 32'hFFFFFFFF);
    b.add_pattern(vrf, d, 32'hFFFF0000);
    b.add_pattern(vrf, d, 32'hFFFFFFFF);
    b.traffic_rate = 1000;
    b.cycle(30);
    for (int i = 0; i < 6; i++) begin
      parent = b.route_child[2 * (1 << 20) + int'({b.route_child[1 * (1 << 20) + int'({vrf, dst[31:24]})],
                                                  dst[23:16]})];
      l = 3 + i % 2;
      if (l == 3) k = {parent, dst[15:8]};
      else k = {b.route_child[3 * (1 << 20) + int'({parent, dst[15:8]})], dst[7:0]};
      b.insert(l, k, l == 3, e_child(b.entry_of(l, k)), 1'b1, 16'hD000 + 16'(i), b.plen_for(l), r);
      b.expect_result(r, RES_REPLACED, "rewrite of a deeper entry");
      b.cycle(20);
    end

    // every key stays visible while kick chains move it through the carry register
    b.traffic_rate = 0;
    b.drain_lookups();
    b.set_kick_limit(6);
    b.cluster_keys(1, b.fresh_key(1), cl);
    b.patterns.delete();
    for (int i = 0; i < 4; i++) begin
      b.insert(1, cl[i], 1'b0, '0, 1'b1, 16'h7100 + 16'(i), 6'd8, r);
      b.add_pattern(cl[i][19:8], {cl[i][7:0], 24'd0}, 32'hFF000000);
    end
    b.traffic_rate = 900;
    for (int i = 4; i < 7; i++) begin
      b.insert(1, cl[i], 1'b0, '0, 1'b1, 16'h7100 + 16'(i), 6'd8, r);
      b.expect_result(r, RES_STASHED, "kick chain inside one cluster");
      b.add_pattern(cl[i][19:8], {cl[i][7:0], 24'd0}, 32'hFF000000);
    end
    b.remove(1, cl[1], r);
    b.cycle(30);

    // the stash drains only after a delete that removed an entry
    if (b.m.find_key(0, cl[2], bk, a, s, r) != 1) b.fail("bench: cluster key not in a bank");
    w = b.m.mem[0][bk][a];
    w[64*s +: 64] = '0;
    b.raw_write(1, bk, a, w);
    b.rd(A_STASH_USED, d);
    k = b.fresh_key(1);
    b.insert(1, k, 1'b0, '0, 1'b1, 16'h7200, 6'd8, r);
    b.remove(1, b.fresh_key(1), r);
    b.expect_result(r, RES_NOT_FOUND, "delete of an absent key");
    b.rd(A_STASH_USED, d);
    foreach (cl[i])
      if (i >= 3 && i < 7 && b.m.find_key(0, cl[i], bk, a, s, r) == 1) k2 = cl[i];
    b.remove(1, k2, r);
    b.expect_result(r, RES_DELETED, "delete of a drained entry");
    b.cycle(30);
    b.rd(A_STASH_USED, d);
    b.read_buckets(1, k2);

    // R15: level 2 with its stash full; an unplaceable key under lookups of it
    b.traffic_rate = 0;
    b.drain_lookups();
    b.set_kick_limit(16);
    b.cluster_keys(2, b.fresh_key(2), cl);
    foreach (cl[i]) begin
      if (b.m.stash_used(1) >= b.m.stash_depth) break;
      b.insert(2, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(2), r);
    end
    if (!pick_cluster_key(2, RES_TABLE_FULL, cl, k)) b.fail("bench: no unplaceable key at level 2");
    b.reach(2, k[19:8], k[7:0], vrf, dst);
    b.patterns.delete();
    for (int i = 0; i < 3; i++) b.add_pattern(vrf, dst, 32'hFFFF0000);
    b.traffic_rate = 1000;
    b.cycle(30);
    b.traffic_rate = 900;
    b.insert(2, k, 1'b0, '0, 1'b1, 16'h6666, 6'd12, r);
    b.expect_result(r, RES_TABLE_FULL, "unplaceable key at level 2");
    b.cycle(30);
    b.read_buckets(2, k);

    // register writes during a stalled command serve the next one; a second command is rejected
    b.traffic_rate = 0;
    b.drain_lookups();
    b.patterns.delete();
    k  = b.fresh_key(1);
    k2 = b.fresh_key(1);
    b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.add_pattern(k2[19:8], {k2[7:0], 24'd0}, 32'hFF000000);
    b.traffic_rate = 1000;
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h5151, 6'd5);
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cycle(40);
    b.rd(A_STATUS, d);
    if (d[0]) b.cmd_pinned = 1;
    else b.fail("an insert under full load finished");
    b.wr(A_KEY, {12'd0, k2});
    b.wr(A_ENTRY_NH, {7'd0, 1'b1, 2'd0, 6'd6, 16'h6161});
    b.wr(A_CMD, b.cmd_word(OP_INSERT, 1));
    b.rd(A_STATUS, d);
    if (!d[3] || !d[0]) b.fail("a command written while another runs must set STATUS.rejected");
    b.rd_check(A_CMD);
    b.traffic_rate = 0;
    b.drain_lookups();
    b.cmd_pinned = 0;
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "stalled insert");
    for (int i = 0; i < 4; i++) b.lookup(k[19:8], {k[7:0], 24'd0});
    for (int i = 0; i < 4; i++) b.lookup(k2[19:8], {k2[7:0], 24'd0});
    b.drain_lookups();
    b.command(b.cmd_word(OP_INSERT, 1), r);
    b.expect_result(r, RES_INSERTED, "insert with the registers written during the last command");

    // CMD values with no operation start nothing
    for (int op = 0; op < 8; op += (op == 0) ? 6 : 1) begin
      b.wr(A_CMD, b.cmd_word(op, 1 + op % 4, 1, 8'h5A) | 32'hFF00FE80);
      b.rd(A_STATUS, d);
      b.rd_check(A_CMD);
      b.cycle(20);
      b.rd(A_STATUS, d);
    end

    // every address bit takes part in the decode: writes and reads one bit away from each
    // writable register
    bases = '{A_CONTROL, A_KEY, A_ENTRY_NH, A_ENTRY_CHILD, A_RAW_DATA0, A_RAW_DATA1, A_RAW_DATA2,
              A_RAW_DATA3, A_HASH + 12'h0A4};
    foreach (bases[i]) b.wr(bases[i], b.rnd());
    foreach (bases[i]) begin
      for (int p = 2; p < 12; p++) begin
        ad = bases[i] ^ (12'd1 << p);
        if (ad == A_CMD) continue;
        b.wr(ad, b.rnd());
        b.rd_check(ad);
        b.rd_check(bases[i]);
      end
      foreach (bases[j]) b.rd_check(bases[j]);
    end
    b.traffic_rate = 800;
    b.cycle(100);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: clear
  // ------------------------------------------------------------------

  task automatic t_clear();
    bit [19:0]  cl [$];
    bit [19:0]  victims [$];
    bit [19:0]  chain_keys [$];
    int         words [$];
    bit [19:0]  k;
    bit [31:0]  dst;
    bit [31:0]  d;
    bit [127:0] w;
    int         r;

    b.bring_up();
    for (int i = 0; i < 4; i++) begin
      dst = b.rnd();
      b.put_path(12'h700 + 12'(i), dst, 3, 0);
      b.add_pattern(12'h700 + 12'(i), dst, 32'hFFFFFF00);
    end

    // R4: CLEAR with stashed entries and lookups in flight across its first edge
    stash_cluster(1, 3, cl);
    b.rd(A_STASH_USED, d);
    b.traffic_rate = 1000;
    b.cycle(100);
    b.issue_command(32'(OP_CLEAR));
    b.cycle(60);
    b.set_reg(A_KEY, {12'd0, cl[0]});
    b.wr(A_CMD, b.cmd_word(OP_INSERT, 1));
    b.rd(A_STATUS, d);
    if (!d[3] || !d[2]) b.fail("an insert during a clear must be rejected");
    b.cycle(40);
    b.wr(A_CMD, 32'(OP_CLEAR));
    b.rd(A_STATUS, d);
    b.read_at(A_STATUS, b.clr_f + 255);
    b.poll_command(r);
    b.expect_result(r, RES_DONE, "clear");
    b.rd(A_STASH_USED, d);
    b.cycle(100);

    // R4: CLEAR while a kick chain waits under full load
    b.traffic_rate = 0;
    b.drain_lookups();
    b.set_kick_limit(16);
    for (int i = 0; i < 4; i++) b.insert(1, cl[i], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(1), r);
    b.rd(A_STATUS, d);
    b.traffic_rate = 1000;
    b.cycle(30);
    b.load_entry(cl[4], 1'b0, '0, 1'b1, 16'h7777, 6'd3);
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cycle(30);
    b.rd(A_STATUS, d);
    if (d[0]) b.cmd_pinned = 1;
    b.issue_command(32'(OP_CLEAR));
    b.read_at(A_STATUS, b.clr_f + 257);
    b.poll_command(r);
    b.expect_result(r, RES_DONE, "clear that aborted an insert");
    b.rd(A_STATUS, d);
    b.rd(A_STASH_USED, d);
    b.traffic_rate = 0;
    b.read_buckets(1, cl[0]);

    // a CLEAR written at the last write edge of a clear restarts it
    b.traffic_rate = 0;
    b.drain_lookups();
    b.issue_command(32'(OP_CLEAR));
    b.write_at(A_CMD, 32'(OP_CLEAR), b.clr_f + 255);
    b.read_at(A_STATUS, b.clr_f + 17);
    b.read_at(A_STATUS, b.clr_f + 257);
    b.poll_command(r);
    b.expect_result(r, RES_DONE, "restarted clear");

    // a chain aborted by CLEAR leaves no entry behind, also after a raw write of its level
    b.set_kick_limit(16);
    designed_chain(1, 16, 0, k, victims, words);
    chain_keys.delete();
    for (int j = 1; j <= 16; j++)
      for (int s = 0; s < 2; s++) chain_keys.push_back(e_key(b.m.dec_d[0][(j - 1) % 2][words[j]][s]));
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h3C3C, 6'd7);
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cycle(60);
    b.rd(A_STATUS, d);
    if (d[0]) b.cmd_pinned = 1;
    else b.fail("bench: the chain finished before the clear");
    b.issue_command(32'(OP_CLEAR));
    b.poll_command(r);
    b.expect_result(r, RES_DONE, "clear that aborted a chain");
    w = {64'd0, encode(b.entry_for(1, b.key_beside(1, 0, 0), 16'h3D3D))};
    b.raw_write(1, 0, 0, w);
    foreach (chain_keys[i]) b.lookup(chain_keys[i][19:8], {chain_keys[i][7:0], 24'd0});
    b.lookup(k[19:8], {k[7:0], 24'd0});
    b.drain_lookups();
    b.rd(A_STASH_USED, d);

    // routes again after the clear
    b.traffic_rate = 0;
    b.drain_lookups();
    b.route_child.delete();
    b.patterns.delete();
    for (int i = 0; i < 4; i++) begin
      dst = b.rnd();
      b.put_path(12'h710 + 12'(i), dst, 4, 0);
      b.add_pattern(12'h710 + 12'(i), dst, 32'hFFFFFFFF);
    end
    b.traffic_rate = 800;
    b.cycle(200);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: hash
  // ------------------------------------------------------------------

  // Each row of every matrix is changed and restored under back-to-back lookups of a key
  // that the row moves, so that the lookups whose H stage is written at the write edge
  // itself are checked against the old row.
  task automatic row_edges();
    bit [11:0] parent;
    bit [11:0] vrf [4];
    bit [31:0] dst [4];
    bit [19:0] key [4][2];
    bit [19:0] row;
    int        a;
    int        y;
    int        l;
    int        bk;
    int        bit_index;

    b.traffic_rate = 0;
    b.drain_lookups();
    b.clear_table();
    for (l = 1; l <= 4; l++) begin
      reached_parent(l, parent, vrf[l - 1], dst[l - 1]);
      for (bk = 0; bk < 2; bk++) begin
        y = -1;
        while (y < 0) begin
          a = b.take_word(l, bk);
          y = b.stride_to(l, bk, parent, a);
          if (y >= 0 && (b.present(l, {parent, 8'(y)}) || (bk == 1 && key[l - 1][0] == {parent, 8'(y)})))
            y = -1;
        end
        key[l - 1][bk] = {parent, 8'(y)};
        b.raw_write(l, bk, a, {64'd0, encode(b.entry_for(l, key[l - 1][bk], 16'h4400 + 16'(4 * l + bk)))});
      end
    end

    for (int r = 0; r < 64; r++) begin
      l  = r / 16 + 1;
      bk = (r / 8) % 2;
      b.patterns.delete();
      b.add_pattern(vrf[l - 1], b.dst_at(l, dst[l - 1], key[l - 1][bk][7:0]), level_mask(l));
      b.traffic_rate = 1000;
      b.cycle(4);
      row = b.m.rows[l - 1][bk][r % 8];
      bit_index = 0;
      while (!key[l - 1][bk][bit_index]) bit_index++;
      b.wr(A_HASH + 12'(4 * r), {12'd0, row ^ (20'd1 << bit_index)});
      b.cycle(3);
      b.wr(A_HASH + 12'(4 * r), {12'd0, row});
      b.cycle(3);
    end
    b.traffic_rate = 0;
    b.drain_lookups();
    for (int r = 0; r < 64; r++) b.rd_check(A_HASH + 12'(4 * r));
  endtask

  // Keys of every level laid out by raw writes in the words that the current rows give,
  // four in each bank under each of two complementary parents, then looked up.
  task automatic keys_in_banks();
    bit [11:0]  parent;
    bit [11:0]  vrf;
    bit [31:0]  dst;
    bit [19:0]  k;
    bit [127:0] w;
    int         a;
    int         slot;

    b.traffic_rate = 0;
    b.drain_lookups();
    b.clear_table();
    b.patterns.delete();
    for (int l = 1; l <= 4; l++)
      for (int p = 0; p < 2; p++) begin
        parent = (p == 0) ? 12'(b.rnd()) : ~parent;
        if (l == 1) begin
          vrf = parent;
          dst = b.rnd();
        end else begin
          b.reach(l, parent, 8'd0, vrf, dst);
        end
        for (int bk = 0; bk < 2; bk++)
          for (int t = 0; t < 4; t++) begin
            slot = -1;
            for (int u = 0; u < 256 && slot < 0; u++) begin
              k = {parent, 8'(b.rnd())};
              a = b.m.hash(l - 1, bk, k);
              if (b.present(l, k)) continue;
              if (b.m.is_free(l - 1, bk, a, 0)) slot = 0;
              else if (b.m.is_free(l - 1, bk, a, 1)) slot = 1;
            end
            if (slot < 0) begin
              b.fail("bench: no free slot for a key under the programmed rows");
              continue;
            end
            w = b.m.mem[l - 1][bk][a];
            w[64 * slot +: 64] = encode(b.entry_for(l, k, 16'(b.rnd())));
            b.raw_write(l, bk, a, w);
            b.add_pattern(vrf, b.dst_at(l, dst, k[7:0]), level_mask(l));
          end
      end
    foreach (b.patterns[i]) begin
      b.lookup(b.patterns[i].vrf, b.patterns[i].dst);
      b.lookup(b.patterns[i].vrf, b.patterns[i].dst);
    end
    b.drain_lookups();
  endtask

  task automatic t_hash();
    bit [19:0]  row_value [64];
    bit [11:0]  vrf [$];
    bit [31:0]  dst [$];
    bit [127:0] w;
    int         bk;
    int         a;
    int         s;
    int         idx;

    b.bring_up();
    for (int i = 0; i < 12; i++) begin
      vrf.push_back(12'h800 + 12'(i));
      dst.push_back(b.rnd());
      b.put_path(vrf[i], dst[i], 2, 0);
      b.add_pattern(vrf[i], dst[i], 32'hFFFF0000);
    end
    b.traffic_rate = 800;
    b.cycle(100);

    // rows change under traffic; installed entries may no longer be found
    b.wr(A_HASH + 12'h040 + 12'h00C, 32'h00001);
    b.cycle(60);
    b.wr(A_HASH + 12'h040 + 12'h020 + 12'h014, 32'h80000);
    b.cycle(60);
    b.wr(A_HASH + 12'h000, 32'hFFF10101);
    b.cycle(60);
    for (int r = 0; r < 64; r++) b.rd_check(A_HASH + 12'(4 * r));

    // new matrices at levels 1 and 2, then clear and install again
    for (int l = 0; l < 2; l++)
      for (int bank = 0; bank < 2; bank++)
        for (int r = 0; r < 8; r++)
          b.wr(A_HASH + 12'(64 * l + 32 * bank + 4 * r), b.rnd() & 32'hFFFFF);
    b.cycle(60);
    b.traffic_rate = 0;
    b.drain_lookups();
    b.clear_table();
    b.route_child.delete();
    foreach (vrf[i]) b.put_path(vrf[i], dst[i], 2, 0);
    foreach (vrf[i])
      if (b.m.find_key(0, {vrf[i], dst[i][31:24]}, bk, a, s, idx) == 1) b.raw_read(1, bk, a, w);
    b.traffic_rate = 800;
    b.cycle(300);
    for (int r = 0; r < 32; r++) b.rd_check(A_HASH + 12'(4 * r));

    // every row written with a random value, then with its complement, read back, and
    // used for keys in both banks of every level
    b.traffic_rate = 0;
    b.drain_lookups();
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < 64; r++) begin
        if (pass == 0) row_value[r] = 20'(b.rnd());
        else           row_value[r] = ~row_value[r];
        b.wr(A_HASH + 12'(4 * r), {12'(b.rnd()), row_value[r]});
      end
      for (int r = 0; r < 64; r++) b.rd_check(A_HASH + 12'(4 * r));
      keys_in_banks();
    end
    for (int r = 0; r < 64; r++)
      b.wr(A_HASH + 12'(4 * r), {12'd0, (r % 16 < 8) ? ROWS0[r % 8] : ROWS1[r % 8]});
    row_edges();
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Runs: random mixes
  // ------------------------------------------------------------------

  task automatic random_path(bit [11:0] vrf);
    bit [31:0] dst;
    int        depth;
    dst   = b.rnd();
    depth = b.urange(1, 4);
    b.put_path(vrf, dst, depth, 1'(b.rnd()));
    b.add_pattern(vrf, dst, 32'hFFFFFFFF << (32 - 8 * depth));
    b.add_pattern(vrf, dst, 32'hFFFFFFFF << (32 - 8 * b.urange(1, depth)));
  endtask

  task automatic t_random(int seed);
    bit         heavy;
    bit [19:0]  placed_key [$];
    int         placed_level [$];
    bit [19:0]  k;
    bit [19:0]  pk;
    bit [56:0]  e;
    bit [127:0] w;
    bit [11:0]  a;
    int         l;
    int         r;
    int         ad;
    int         s;
    int         sel;
    int         pick;
    int         ops_total;

    heavy = (seed % 2) == 0;
    b.bring_up();
    for (int i = 0; i < 16; i++) random_path(12'h300 + 12'(i % 3));
    for (int i = 0; i < 4; i++) b.add_pattern(12'(b.rnd()), b.rnd(), 32'd0);
    b.traffic_rate = heavy ? 850 : 500;
    ops_total = heavy ? 140 : 180;

    for (int op = 0; op < ops_total; op++) begin
      sel = b.urange(0, 99);
      if (sel < 22) begin
        // R1: a deeper entry below an existing one, racing lookups that end above it
        pk = '0;
        for (int t = 0; t < 40 && pk == 0; t++) begin
          k = {12'h300 + 12'(b.rnd() % 3), 8'(b.rnd())};
          if (b.present(1, k) && e_cvalid(b.entry_of(1, k))) pk = k;
        end
        if (pk == 0) random_path(12'h300 + 12'(b.rnd() % 3));
        else begin
          e = b.entry_of(1, pk);
          k = {e_child(e), 8'(b.rnd())};
          b.insert(2, k, 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(2), r);
          b.add_pattern(pk[19:8], {pk[7:0], k[7:0], 16'd0}, 32'hFFFF0000);
          b.add_pattern(pk[19:8], {pk[7:0], 24'd0}, 32'hFF000000);
          placed_key.push_back(k);
          placed_level.push_back(2);
        end
      end else if (sel < 32) begin
        random_path(12'h300 + 12'(b.rnd() % 3));
      end else if (sel < 44) begin
        // R12: replace or fresh insert at a random level
        l = b.urange(1, 4);
        if (placed_key.size() > 0 && b.rnd() % 2 == 1) begin
          pick = int'(b.rnd() % 32'(placed_key.size()));
          k = placed_key[pick];
          l = placed_level[pick];
        end else begin
          k = 20'(b.rnd());
        end
        b.insert(l, k, 1'(b.rnd()), 12'(b.rnd()), b.rnd() % 4 != 0, 16'(b.rnd()), b.plen_for(l), r);
        placed_key.push_back(k);
        placed_level.push_back(l);
      end else if (sel < 56) begin
        if (placed_key.size() > 0 && b.rnd() % 4 != 0) begin
          pick = int'(b.rnd() % 32'(placed_key.size()));
          b.remove(placed_level[pick], placed_key[pick], r);
        end else begin
          b.remove(b.urange(1, 4), 20'(b.rnd()), r);
        end
      end else if (sel < 62) begin
        b.raw_read(b.urange(1, 4), b.rnd() % 2, b.rnd() % 256, w);
      end else if (sel < 67) begin
        // an encoded entry placed by raw write into a free slot of its own bucket
        l  = b.urange(1, 4);
        k  = b.fresh_key(l);
        ad = b.m.hash(l - 1, 0, k);
        s  = b.m.is_free(l - 1, 0, ad, 0) ? 0 : (b.m.is_free(l - 1, 0, ad, 1) ? 1 : -1);
        if (s >= 0) begin
          w = b.m.mem[l - 1][0][ad];
          e = make_entry(k[19:8], k[7:0], 1'b0, '0, 1'b1, 16'(b.rnd()), b.plen_for(l));
          w[64*s +: 64] = encode(e);
          b.raw_write(l, 0, ad, w);
          placed_key.push_back(k);
          placed_level.push_back(l);
          if (l == 1) b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
        end
      end else if (sel < 80) begin
        case (b.rnd() % 8)
          0:       a = A_STATUS;
          1:       a = A_LOOKUP_CNT;
          2:       a = A_HIT_CNT;
          3:       a = A_STASH_USED;
          4:       a = A_ECC_CORR;
          5:       a = 12'(b.rnd()) & 12'hFFC;
          6:       a = A_HASH + 12'(4 * (b.rnd() % 64));
          default: a = 12'(4 * (b.rnd() % 24)) | 12'(b.rnd() % 4);
        endcase
        b.wait_op(b.post_read(a, b.urange(0, 2), b.urange(0, 3)));
      end else if (sel < 88) begin
        case (b.rnd() % 6)
          0: b.set_kick_limit(int'(b.rnd() % 32));
          1: b.wr(A_ENTRY_CHILD, b.rnd());
          2: b.wr(A_RAW_DATA0 + 12'(4 * (b.rnd() % 4)), b.rnd());
          3: b.wr(A_KEY | 12'(b.rnd() % 4), b.rnd(), 4'(b.rnd()));
          4: b.wait_op(b.post_write(12'(b.rnd()) & 12'h0F0 | 12'h004, b.rnd(), 4'hF,
                                    b.urange(0, 3), b.urange(0, 3), b.urange(0, 3)));
          default: b.wr(A_ID + 12'(4 * (b.rnd() % 2)), b.rnd());
        endcase
        b.rd_check(A_CONTROL);
        b.rd_check(A_KEY);
      end else if (sel < 90) begin
        // a write and a read in flight together
        pick = b.post_write(A_ENTRY_CHILD, b.rnd(), 4'hF, b.urange(0, 2), b.urange(0, 2),
                            b.urange(0, 2));
        b.wait_op(b.post_read((b.rnd() % 2 == 1) ? A_ENTRY_CHILD : A_LOOKUP_CNT, b.urange(0, 2),
                              b.urange(0, 2)));
        b.wait_op(pick);
        pick = int'(b.rnd() % 3);
        if (b.rnd() % 4 == 0) b.wr(A_CMD, (b.rnd() & 32'hFFFFFFF8) | ((pick == 0) ? 32'd0 : 32'(5 + pick)));
      end else if (sel < 92) begin
        b.traffic_rate = heavy ? b.urange(700, 900) : b.urange(100, 800);
      end else if (sel < 94) begin
        b.clear_table();
        b.route_child.delete();
        for (int i = 0; i < 6; i++) random_path(12'h300 + 12'(i % 3));
      end else begin
        b.cycle(b.urange(1, 60));
      end
    end
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: core_reset_sweep
  // ------------------------------------------------------------------

  // Each lag puts the core logic reset on another cycle of a running INSERT or DELETE,
  // counted from the edge at which the register file takes the command.
  task automatic t_core_reset_sweep();
    bit [19:0] k;
    bit [31:0] d;
    int        r;
    int        id;
    int        rid;
    int        op;
    int        lag;

    b.bring_up();
    b.patterns.delete();
    b.route_child.delete();
    b.traffic_rate = 300;

    // engine busy, about 8 cycles for an insert and 30 for a delete with its drain
    for (int i = 0; i < 34; i++) begin
      op  = (i < 9) ? OP_INSERT : OP_DELETE;
      lag = (i < 9) ? i : i - 9;
      k  = b.fresh_key(1);
      b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
      if (op == OP_DELETE) b.insert(1, k, 1'b0, '0, 1'b1, 16'h5300 + 16'(lag), 6'd6, r);
      else b.load_entry(k, 1'b0, '0, 1'b1, 16'h5200 + 16'(lag), 6'd6);
      b.wait_quiet();
      id = b.post_write(A_CMD, b.cmd_word(op, 1));
      while (b.ops[id].w_edge < 0) b.cycle();
      b.cycle(lag);
      b.core_reset(2, i % 2 == 0);
      b.wait_op(id);
      b.rd(A_STATUS, d);
      b.wait_clear_done();
      b.rd(A_STATUS, d);
      look_burst(k[19:8], {k[7:0], 24'd0}, 2);
    end

    // exchange running
    for (lag = 0; lag < 10; lag++) begin
      b.set_reg(A_KEY, 32'h0003C);
      b.wait_quiet();
      write_into_reset(A_KEY, 32'h00030 + 32'(lag), lag, lag % 2 == 0, id, rid);
      b.rd_check(A_KEY);
      b.wait_clear_done();
    end

    // the engine starts again
    k = b.fresh_key(1);
    b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.insert(1, k, 1'b0, '0, 1'b1, 16'h5400, 6'd7, r);
    b.expect_result(r, RES_INSERTED, "insert after the reset sweep");
    look_burst(k[19:8], {k[7:0], 24'd0}, 3);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: cfg_reset_sweep
  // ------------------------------------------------------------------

  // A write and a read in the slave while a cfg reset comes at each cfg_clk edge of
  // their exchanges, with a command stalled in the core throughout.
  task automatic t_cfg_reset_sweep();
    bit [19:0] k;
    bit [19:0] k2;
    bit [31:0] dst;
    bit [31:0] d;
    int        r;

    b.bring_up();
    b.patterns.delete();
    b.route_child.delete();
    for (int i = 0; i < 4; i++) begin
      dst = b.rnd();
      b.put_path(12'h540 + 12'(i), dst, 2, 0);
      b.add_pattern(12'h540 + 12'(i), dst, 32'hFFFF0000);
    end
    k = b.fresh_key(1);
    b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.traffic_rate = 1000;
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h5500, 6'd5);
    b.issue_command(b.cmd_word(OP_INSERT, 1));
    b.cycle(40);
    b.rd(A_STATUS, d);
    if (d[0]) b.cmd_pinned = 1;
    else b.fail("bench: the insert finished before the cfg resets");

    for (int off = 0; off < 5; off++) begin
      while (b.cyc % 2 == 0) b.cycle();
      void'(b.post_write(A_KEY, 32'h00020 + 32'(off)));
      void'(b.post_read(A_KEY));
      b.cycle(2 * off);
      b.cfg_reset(2);
      b.rd_check(A_KEY);
    end

    // the stalled insert goes on
    b.traffic_rate = 0;
    b.drain_lookups();
    b.cmd_pinned = 0;
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "insert stalled across cfg resets");
    look_burst(k[19:8], {k[7:0], 24'd0}, 2);

    // a command as the first access after a cfg reset
    k2 = b.fresh_key(1);
    b.add_pattern(k2[19:8], {k2[7:0], 24'd0}, 32'hFF000000);
    b.load_entry(k2, 1'b0, '0, 1'b1, 16'h5600, 6'd5);
    b.wait_quiet();
    b.cfg_reset(3);
    b.wr(A_CMD, b.cmd_word(OP_INSERT, 1));
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "insert written first after a cfg reset");
    look_burst(k2[19:8], {k2[7:0], 24'd0}, 2);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: clear_edges
  // ------------------------------------------------------------------

  // INSERT written at the last edge of a clear, then at the first edge after it, when
  // the engine's clock has been stopped for one cycle.
  task automatic t_clear_edges();
    bit [19:0] k;
    bit [31:0] d;
    int        r;

    b.bring_up();
    b.patterns.delete();
    b.route_child.delete();

    // reset clear with F even: the write at F + 256 is dropped
    b.core_reset(2, 0);
    b.cycle(4);
    k = b.fresh_key(1);
    b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h5700, 6'd8);
    b.write_at(A_CMD, b.cmd_word(OP_INSERT, 1), b.clr_f + 256);
    b.rd(A_STATUS, d);
    if (!d[3] || d[0]) b.fail("an insert written at the last edge of a clear must be dropped");

    // CLEAR with F odd: the write at F + 257 starts
    b.issue_command(32'(OP_CLEAR));
    b.write_at(A_CMD, b.cmd_word(OP_INSERT, 1), b.clr_f + 257);
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "insert written at the first edge after a clear");
    look_burst(k[19:8], {k[7:0], 24'd0}, 2);

    // reset clear with F odd
    b.core_reset(2, 1);
    b.cycle(4);
    k = b.fresh_key(1);
    b.add_pattern(k[19:8], {k[7:0], 24'd0}, 32'hFF000000);
    b.load_entry(k, 1'b0, '0, 1'b1, 16'h5800, 6'd8);
    b.write_at(A_CMD, b.cmd_word(OP_INSERT, 1), b.clr_f + 257);
    b.poll_command(r);
    b.expect_result(r, RES_INSERTED, "insert written at the first edge after the reset clear");
    look_burst(k[19:8], {k[7:0], 24'd0}, 2);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Run: count_edges
  // ------------------------------------------------------------------

  // a lookup accepted at edge n, with the request queue empty
  task automatic lookup_at(bit [11:0] vrf, bit [31:0] dst, int n);
    if (b.req_q.size() != 0 || n - b.cyc < 2) begin
      b.fail($sformatf("bench: no lookup can be placed at edge %0d", n));
      return;
    end
    b.gap(n - b.cyc - 2);
    b.lookup(vrf, dst);
  endtask

  // The last count event falls on each edge around a read of its counter, so that the
  // read meets the counter as its gate opens, as it is written, and as it closes.
  task automatic t_count_edges();
    bit [19:0]  key [3];
    bit [11:0]  n1;
    bit [31:0]  d;
    int         bk;
    int         a;
    int         s;
    int         w;
    int         lead;
    int         pick;
    bit [11:0]  counters [5];

    b.bring_up();
    b.patterns.delete();
    b.route_child.delete();
    for (int i = 0; i < 3; i++) begin
      key[i] = b.fresh_key(1);
      b.put_route(1, key[i][19:8], key[i][7:0], 0, 1, n1);
    end
    corrupt(1, key[1], 21, -1, bk, a, s);
    corrupt(1, key[2], 3, 44, bk, a, s);
    counters = '{A_LOOKUP_CNT, A_HIT_CNT, A_ECC_CORR, A_ECC_UNCORR, A_ECC_LOC};

    // event edges before the read edge w: accept, result, E stage of level 1
    foreach (counters[c])
      for (int off = 0; off < 4; off++) begin
        b.drain_lookups();
        w = b.cyc + 40;
        w += w % 2;
        case (c)
          0:       lead = 3;
          1:       lead = 24;
          default: lead = 7;
        endcase
        pick = (c < 2) ? 0 : ((c == 2) ? 1 : 2);
        lookup_at(key[pick][19:8], {key[pick][7:0], 24'd0}, w - lead + off);
        b.read_at(counters[c], w);
      end
    b.drain_lookups();
    foreach (counters[c]) b.rd(counters[c], d);
    b.finale();
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    string test_name;
    string tests [$];
    int    first;
    int    seed;

    pins.core_rst_n    = 1'b0;
    pins.cfg_rst_n     = 1'b0;
    pins.req_valid     = 1'b0;
    pins.req_key       = '0;
    pins.req_tag       = '0;
    pins.s_axi_awvalid = 1'b0;
    pins.s_axi_wvalid  = 1'b0;
    pins.s_axi_bready  = 1'b0;
    pins.s_axi_arvalid = 1'b0;
    pins.s_axi_rready  = 1'b0;
    pins.s_axi_awaddr  = '0;
    pins.s_axi_wdata   = '0;
    pins.s_axi_wstrb   = '0;
    pins.s_axi_araddr  = '0;
    pins.scan_en       = 1'b0;
    pins.scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    b = new(pins, test_name, seed);

    // a run may name several tests, separated by commas, run one after another
    tests.delete();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    foreach (tests[t])
      case (tests[t])
        "workload":         t_workload();
        "idle":             t_idle();
        "fill":             t_fill();
        "ecc":              t_ecc();
        "core_reset":       t_core_reset();
        "cfg_reset":        t_cfg_reset();
        "reset_first":      t_reset_first();
        "race":             t_race();
        "clear":            t_clear();
        "hash":             t_hash();
        "random":           t_random(seed);
        "core_reset_sweep": t_core_reset_sweep();
        "cfg_reset_sweep":  t_cfg_reset_sweep();
        "clear_edges":      t_clear_edges();
        "count_edges":      t_count_edges();
        default:            b.fail($sformatf("unknown test %s", tests[t]));
      endcase
    b.finish_run();
  end

  // watchdog on simulated time, should the clock stop
  initial begin
    real p;
    if (!$value$plusargs("period_ns=%f", p)) p = 1.0;
    #(p * 500000.0);
    $display("BENCH FAIL watchdog: simulation time limit reached");
    $finish;
  end

endmodule
