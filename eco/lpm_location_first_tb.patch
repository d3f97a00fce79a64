diff --git a/tb/lpm_tb.sv b/tb/lpm_tb.sv
index 0e50887..cab0b9d 100644
--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -814,6 +814,8 @@ module lpm_tb;
         b.raw_read(l, bk, addr[bk], w);
         look_burst(vrf[s], b.dst_at(l, dst[s], key[bk][s][7:0]), 2);
 
+        // ECC_LOCATION cleared, so that it takes the double error below
+        b.wr(A_ECC_LOC, 32'h80000000);
         w = clean[bk];
         y = int'(b.rnd() % 64);
         w[64 * s + y] = ~w[64 * s + y];
@@ -858,6 +860,9 @@ module lpm_tb;
     int         ua;
     int         us;
     int         pick;
+    bit [31:0]  first_loc;
+    bit [31:0]  later_loc;
+    bit [31:0]  count;
 
     b.bring_up();
 
@@ -903,7 +908,8 @@ module lpm_tb;
     look_burst(vrf[3], dst[3], 4);
     b.rd(A_ECC_UNCORR, d);
     b.rd(A_ECC_LOC, d);
-    b.expect_eq(d, {1'b1, 19'd0, 2'd1, 1'(ub), 1'(us), 8'(ua)}, "ECC_LOCATION of the double error");
+    first_loc = {1'b1, 19'd0, 2'd1, 1'(ub), 1'(us), 8'(ua)};
+    b.expect_eq(d, first_loc, "ECC_LOCATION of the double error");
     b.remove(2, k2[3], r);
     b.expect_result(r, RES_NOT_FOUND, "delete of an uncorrectable entry");
     b.rd(A_ECC_UNCORR, d);
@@ -959,15 +965,43 @@ module lpm_tb;
     b.read_buckets(4, cl[0]);
     b.rd(A_STASH_USED, d);
 
-    // two levels report uncorrectable entries at the same edge
+    // a later double error is counted, and ECC_LOCATION keeps the first one
     corrupt(1, k1[5], 2, 40, bk, a, s);
+    later_loc = {1'b1, 19'd0, 2'd0, 1'(bk), 1'(s), 8'(a)};
+    b.rd(A_ECC_UNCORR, count);
+    look_burst(vrf[5], dst[5], 2);
+    b.rd(A_ECC_UNCORR, d);
+    b.expect_eq(d - count, 32'd2, "ECC_UNCORR_COUNT over two lookups of the later double error");
+    b.rd(A_ECC_LOC, d);
+    b.expect_eq(d, first_loc, "ECC_LOCATION after a later double error");
+
+    // a write with bit 31 low and a write of the top byte alone clear nothing
+    b.wr(A_ECC_LOC, 32'h7FFFFFFF);
+    b.rd(A_ECC_LOC, d);
+    b.expect_eq(d, first_loc, "ECC_LOCATION after a write with bit 31 low");
+    b.wr(A_ECC_LOC, 32'h80000000, 4'b1000);
+    b.rd(A_ECC_LOC, d);
+    b.expect_eq(d, first_loc, "ECC_LOCATION after a write of its top byte alone");
+
+    // write one to clear, then the next error is taken
+    b.wr(A_ECC_LOC, 32'h80000000);
+    b.rd(A_ECC_LOC, d);
+    if (d != {1'b0, first_loc[30:0]} && d != 32'd0)
+      b.fail($sformatf("ECC_LOCATION 0x%08h after a write of one to valid, expected valid 0", d));
+    look_burst(vrf[5], dst[5], 2);
+    b.rd(A_ECC_LOC, d);
+    b.expect_eq(d, later_loc, "ECC_LOCATION of the first double error after a clear");
+
+    // two levels report uncorrectable entries at the same edge, after a clear written as
+    // all ones
+    b.wr(A_ECC_LOC, 32'hFFFFFFFF);
     b.lookup(vrf[3], dst[3]);
     b.gap(4);
     b.lookup(vrf[5], dst[5]);
     b.drain_lookups();
     b.rd(A_ECC_UNCORR, d);
     b.rd(A_ECC_LOC, d);
-    b.expect_eq(32'(d[11:10]), 32'd0, "ECC_LOCATION.level when two levels report together");
+    b.expect_eq(d, later_loc, "ECC_LOCATION when two levels report together");
 
     // kick victims skip uncorrectable slots
     b.set_kick_limit(3);
@@ -2096,8 +2130,13 @@ module lpm_tb;
     int         lead;
     int         pick;
     bit [11:0]  counters [5];
+    bit [19:0]  held;
+    bit [31:0]  held_loc;
+    bit [31:0]  taken_loc;
 
     b.bring_up();
+    b.rd(A_ECC_LOC, d);
+    b.expect_eq(d, 32'd0, "ECC_LOCATION after core reset");
     b.patterns.delete();
     b.route_child.delete();
     for (int i = 0; i < 3; i++) begin
@@ -2106,12 +2145,14 @@ module lpm_tb;
     end
     corrupt(1, key[1], 21, -1, bk, a, s);
     corrupt(1, key[2], 3, 44, bk, a, s);
+    taken_loc = {1'b1, 19'd0, 2'd0, 1'(bk), 1'(s), 8'(a)};
     counters = '{A_LOOKUP_CNT, A_HIT_CNT, A_ECC_CORR, A_ECC_UNCORR, A_ECC_LOC};
 
     // event edges before the read edge w: accept, result, E stage of level 1
     foreach (counters[c])
       for (int off = 0; off < 4; off++) begin
         b.drain_lookups();
+        if (counters[c] == A_ECC_LOC) b.wr(A_ECC_LOC, 32'h80000000);
         w = b.cyc + 40;
         w += w % 2;
         case (c)
@@ -2123,6 +2164,36 @@ module lpm_tb;
         lookup_at(key[pick][19:8], {key[pick][7:0], 24'd0}, w - lead + off);
         b.read_at(counters[c], w);
       end
+
+    // A clear written at edge w, with another entry held, meets a capture at w - 1, w and
+    // w + 1. The capture at w - 1 finds valid set and is dropped; the one at w wins over
+    // the clear.
+    held = b.fresh_key(1);
+    while (b.m.hash(0, 0, held) == b.m.hash(0, 0, key[2]) ||
+           b.m.hash(0, 1, held) == b.m.hash(0, 1, key[2]))
+      held = b.fresh_key(1);
+    b.put_route(1, held[19:8], held[7:0], 0, 1, n1);
+    corrupt(1, held, 9, 33, bk, a, s);
+    held_loc = {1'b1, 19'd0, 2'd0, 1'(bk), 1'(s), 8'(a)};
+    for (int off = -1; off <= 1; off++) begin
+      b.wr(A_ECC_LOC, 32'h80000000);
+      look_burst(held[19:8], {held[7:0], 24'd0}, 2);
+      b.rd(A_ECC_LOC, d);
+      b.expect_eq(d, held_loc, "ECC_LOCATION before a clear that meets a capture");
+      w = b.cyc + 40;
+      w += w % 2;
+      lookup_at(key[2][19:8], {key[2][7:0], 24'd0}, w - 5 + off);
+      b.write_at(A_ECC_LOC, 32'h80000000, w);
+      b.drain_lookups();
+      b.rd(A_ECC_LOC, d);
+      if (off < 0 && d != {1'b0, held_loc[30:0]} && d != 32'd0)
+        b.fail($sformatf("ECC_LOCATION 0x%08h with a capture at w - 1 and a clear at w, expected valid 0",
+                         d));
+      if (off >= 0)
+        b.expect_eq(d, taken_loc, $sformatf("ECC_LOCATION with a capture at w + %0d and a clear at w",
+                                            off));
+    end
+
     b.drain_lookups();
     foreach (counters[c]) b.rd(counters[c], d);
     b.finale();
diff --git a/tb/lpm_tb_pkg.sv b/tb/lpm_tb_pkg.sv
index 82124a4..af0830f 100644
--- a/tb/lpm_tb_pkg.sv
+++ b/tb/lpm_tb_pkg.sv
@@ -9,6 +9,11 @@ package lpm_tb_pkg;
   localparam int RING   = 1024;
   localparam int NEVER  = 32'h3FFFFFFF;
 
+  // ECC_LOCATION values kept beside the certain one, and edges after a command's finish
+  // at which its reads may still capture
+  localparam int LOC_ALTS     = 8;
+  localparam int ENGINE_TRAIL = 2;
+
   // core edges allowed for the SLVERR answer of a withdrawn access
   localparam int SLVERR_WINDOW = 12;
 
@@ -145,8 +150,16 @@ package lpm_tb_pkg;
     int              eng_unc_hi;
     bit [11:0]       eng_locs [$];
     int              eng_loc_until;
-    bit              loc_loose;
-    int              loc_loose_until;
+
+    // Other values that ECC_LOCATION may hold after each edge, beside loc_after, and
+    // whether it may hold any value with valid set or clear. A lookup that may or may not
+    // capture marks its edge in ev_loc_x, and the mark stays when it is scheduled again.
+    bit [31:0]       loc_alt    [RING][LOC_ALTS];
+    int              loc_alts   [RING];
+    bit              any_valid  [RING];
+    bit              any_clear  [RING];
+    bit              ev_loc_x   [RING];
+    int              loc_clear_edge;
 
     // commands
     cmd_info_t       cmds [$];
@@ -233,6 +246,9 @@ package lpm_tb_pkg;
         unc_lo[i]    = 0;
         unc_hi[i]    = 0;
         loc_after[i] = 0;
+        loc_alts[i]  = 0;
+        any_valid[i] = 0;
+        any_clear[i] = 0;
         acc_flag[i]  = 0;
         hit_flag[i]  = 0;
       end
@@ -259,8 +275,7 @@ package lpm_tb_pkg;
       eng_unc_lo     = 0;
       eng_unc_hi     = 0;
       eng_loc_until  = -1;
-      loc_loose      = 0;
-      loc_loose_until = -1;
+      loc_clear_edge = -1;
       cur_cmd        = -1;
       cmd_pinned     = 0;
       cmd_pending    = -1;
@@ -427,13 +442,17 @@ package lpm_tb_pkg;
         ev_unc_x[i]  = 0;
         ev_loc_v[i]  = '0;
         ev_loc[i]    = '0;
+        ev_loc_x[i]  = 0;
       end
     endfunction
 
     function void core_edge(int k);
-      bit rst_now;
-      int p;
-      int i;
+      bit        rst_now;
+      int        p;
+      int        i;
+      bit        captured;
+      bit [11:0] captured_loc;
+      bit        loose;
       rst_now = core_rst_at(k);
       p = ri(k - 1);
       i = ri(k);
@@ -447,6 +466,9 @@ package lpm_tb_pkg;
         unc_lo[i]    = 0;
         unc_hi[i]    = 0;
         loc_after[i] = 0;
+        loc_alts[i]  = 0;
+        any_valid[i] = 0;
+        any_clear[i] = 0;
       end else begin
         acc_after[i] = acc_after[p] + 32'(acc_flag[p]);
         hit_after[i] = hit_after[p] + 32'(hit_flag[p]);
@@ -454,17 +476,18 @@ package lpm_tb_pkg;
         corr_hi[i]   = corr_hi[p] + 32'(ev_corr[i] + ev_corr_x[i]);
         unc_lo[i]    = unc_lo[p] + 32'(ev_unc[i]);
         unc_hi[i]    = unc_hi[p] + 32'(ev_unc[i] + ev_unc_x[i]);
-        loc_after[i] = loc_after[p];
-        for (int l = LEVELS - 1; l >= 0; l--)
-          if (ev_loc_v[i][l]) loc_after[i] = {1'b1, 19'd0, ev_loc[i][l]};
-        if (ev_loc_v[i] != 0 && k > eng_loc_until) eng_locs.delete();
-        if (ev_loc_v[i] != 0 && k > loc_loose_until) loc_loose = 0;
       end
+      captured     = !rst_now && ev_loc_v[i] != 0;
+      captured_loc = '0;
+      for (int l = LEVELS - 1; l >= 0; l--)
+        if (ev_loc_v[i][l]) captured_loc = ev_loc[i][l];
+      loose = !rst_now && ev_loc_x[i];
       ev_corr[i]   = 0;
       ev_corr_x[i] = 0;
       ev_unc[i]    = 0;
       ev_unc_x[i]  = 0;
       ev_loc_v[i]  = '0;
+      ev_loc_x[i]  = 0;
       acc_flag[i]  = 0;
       hit_flag[i]  = 0;
 
@@ -479,6 +502,7 @@ package lpm_tb_pkg;
         if (clr_valid && clr_from_cmd && k == clr_f + 256) res_cur = RES_DONE;
       end
       if (rf_id >= 0 && rf_edge == k) rf_access(k);
+      if (!rst_now) location_edge(k, captured, captured_loc, loose);
       if (d_req_valid && !rst_now) accept_lookup(k);
       check_result(k);
     endfunction
@@ -505,8 +529,7 @@ package lpm_tb_pkg;
       eng_unc_hi    = 0;
       eng_locs.delete();
       eng_loc_until = -1;
-      loc_loose     = 0;
-      loc_loose_until = -1;
+      loc_clear_edge = -1;
       hold_hit      = 0;
       hold_nh       = '0;
       hold_pl       = '0;
@@ -532,6 +555,7 @@ package lpm_tb_pkg;
       end
       if (cur_cmd >= 0) begin
         cmds[cur_cmd].fin_hi = f;
+        if (eng_loc_until == NEVER) eng_loc_until = f;
         cur_cmd    = -1;
         cmd_pinned = 0;
       end
@@ -652,6 +676,7 @@ package lpm_tb_pkg;
           a = {ops[rf_id].addr[11:2], 2'b00};
           if (a == A_CMD) command_write(w, ops[rf_id].data & MASK_CMD);
           else begin
+            if (a == A_ECC_LOC && ops[rf_id].data[31]) loc_clear_edge = w;
             m.reg_write(a, ops[rf_id].data, 4'hF, w);
             if (a >= A_HASH && a < A_HASH_END) refresh_flight(-1);
           end
@@ -715,7 +740,7 @@ package lpm_tb_pkg;
         if (f.cleared) begin
           ev_corr_x[e] += sign * int'(corr_any[l]);
           ev_unc_x[e]  += sign * int'(unc_any[l]);
-          if (unc_any[l]) loose_location(edge_abs);
+          if (unc_any[l]) ev_loc_x[e] = 1;
           continue;
         end
         ev_corr[e]   += sign * int'(1'(a.corr[l] & b.corr[l]));
@@ -723,7 +748,7 @@ package lpm_tb_pkg;
         ev_unc[e]    += sign * int'(1'(a.uncorr[l] & b.uncorr[l]));
         ev_unc_x[e]  += sign * int'(1'(unc_any[l] & ~(a.uncorr[l] & b.uncorr[l])));
         if (a.uncorr[l] != b.uncorr[l] || (a.uncorr[l] && a.loc[l] != b.loc[l]))
-          loose_location(edge_abs);
+          ev_loc_x[e] = 1;
         if (a.uncorr[l] && b.uncorr[l]) begin
           ev_loc_v[e][l] = (sign > 0);
           ev_loc[e][l]   = a.loc[l];
@@ -731,10 +756,67 @@ package lpm_tb_pkg;
       end
     endfunction
 
-    // ECC_LOCATION is not known exactly until a later certain event
-    function void loose_location(int edge_abs);
-      loc_loose = 1;
-      if (edge_abs > loc_loose_until) loc_loose_until = edge_abs;
+    // ---- ECC_LOCATION -----------------------------------------------
+
+    // A capture takes the register when valid is clear, or when a clear meets it at the
+    // same edge. A clear alone drops valid.
+    function bit [31:0] loc_next(bit [31:0] v, bit clear, bit captured, bit [11:0] loc);
+      if (captured && (clear || !v[31])) return {1'b1, 19'd0, loc};
+      if (clear) return {1'b0, v[30:0]};
+      return v;
+    endfunction
+
+    // the location fields of a cleared register may also read as zero
+    function bit loc_fits(bit [31:0] v, bit [31:0] got);
+      return got == v || (!v[31] && got == 32'd0);
+    endfunction
+
+    function void add_loc(int i, bit [31:0] v);
+      if (v == loc_after[i]) return;
+      for (int j = 0; j < loc_alts[i]; j++)
+        if (loc_alt[i][j] == v) return;
+      if (loc_alts[i] < LOC_ALTS) begin
+        loc_alt[i][loc_alts[i]] = v;
+        loc_alts[i]++;
+      end else if (v[31]) begin
+        any_valid[i] = 1;
+      end else begin
+        any_clear[i] = 1;
+      end
+    endfunction
+
+    // The values ECC_LOCATION may hold after edge k. A lookup of uncertain outcome, and the
+    // reads of a command until just after its finish, may capture into any of them whose
+    // valid is clear at the edge.
+    function void location_edge(int k, bit captured, bit [11:0] loc, bit loose);
+      bit        clear;
+      bit        open;
+      bit        any_open;
+      int        p;
+      int        i;
+      bit [31:0] prior [$];
+
+      p = ri(k - 1);
+      i = ri(k);
+      clear = (loc_clear_edge == k);
+      if (eng_locs.size() > 0 && eng_loc_until != NEVER && k > eng_loc_until + ENGINE_TRAIL)
+        eng_locs.delete();
+
+      prior.push_back(loc_after[p]);
+      for (int j = 0; j < loc_alts[p]; j++) prior.push_back(loc_alt[p][j]);
+      any_open = any_clear[p] || (clear && any_valid[p]);
+      open     = any_open;
+      foreach (prior[j])
+        if (clear || !prior[j][31]) open = 1;
+
+      loc_after[i] = loc_next(prior[0], clear, captured, loc);
+      loc_alts[i]  = 0;
+      any_valid[i] = any_valid[p] && !clear;
+      any_clear[i] = any_open && !captured;
+      for (int j = 1; j < prior.size(); j++) add_loc(i, loc_next(prior[j], clear, captured, loc));
+      if (any_open && captured) add_loc(i, {1'b1, 19'd0, loc});
+      if (open && loose) any_valid[i] = 1;
+      if (open) foreach (eng_locs[j]) add_loc(i, {1'b1, 19'd0, eng_locs[j]});
     endfunction
 
     function void accept_lookup(int n);
@@ -910,6 +992,7 @@ package lpm_tb_pkg;
       bit [11:0] a;
       bit [31:0] exp;
       bit        ok;
+      int        e;
       a = {addr[11:2], 2'b00};
       note($sformatf("read 0x%03h at edge %0d returns 0x%08h", a, w, got));
       case (a)
@@ -932,10 +1015,16 @@ package lpm_tb_pkg;
           check_count("ECC_UNCORR_COUNT", got, unc_lo[ri(w - 1)] + 32'(eng_unc_lo),
                       unc_hi[ri(w - 1)] + 32'(eng_unc_hi));
         A_ECC_LOC: begin
-          ok = (got == loc_after[ri(w - 1)]) || (loc_loose && got[31]);
-          foreach (eng_locs[i])
-            if (got == {1'b1, 19'd0, eng_locs[i]}) ok = 1;
-          if (!ok) fail($sformatf("ECC_LOCATION 0x%08h, expected 0x%08h", got, loc_after[ri(w - 1)]));
+          e  = ri(w - 1);
+          ok = loc_fits(loc_after[e], got) ||
+               (got[30:12] == 0 && (got[31] ? any_valid[e] : any_clear[e]));
+          for (int j = 0; j < loc_alts[e]; j++)
+            if (loc_fits(loc_alt[e][j], got)) ok = 1;
+          if (!ok && loc_alts[e] == 0)
+            fail($sformatf("ECC_LOCATION 0x%08h, expected 0x%08h", got, loc_after[e]));
+          else if (!ok)
+            fail($sformatf("ECC_LOCATION 0x%08h, expected 0x%08h or one of %0d other values", got,
+                           loc_after[e], loc_alts[e]));
         end
         A_STASH_USED: begin
           if (cmd_window(w)) begin
