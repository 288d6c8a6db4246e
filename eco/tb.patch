diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -97,7 +97,8 @@
    "+test=stale",
    "+test=slip"
   ],
-  "timescale": "1ns/1ps"
+  "timescale": "1ns/1ps",
+  "defines": ["FIFO_SLIPS"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/adm_model.sv",
diff -ruN a/tb/adm_model.sv b/tb/adm_model.sv
--- a/tb/adm_model.sv
+++ b/tb/adm_model.sv
@@ -31,12 +31,20 @@
   localparam int R_DN_TX_FILL    = 'h013;
   localparam int R_DN_RX_ARRIVAL = 'h014;
   localparam int R_SWAP_HFN      = 'h015;
+  localparam int R_FIFO_SLIPS    = 'h016;
   localparam int R_CARRIER_CFG   = 'h020;
   localparam int R_CARRIER_SIZE  = 'h040;
   localparam int R_CARRIER_FLAGS = 'h060;
 
   localparam int NEVER = 32'h3fff_ffff;
 
+  // FIFO_SLIPS comes with release 1.1
+`ifdef FIFO_SLIPS
+  localparam bit HAS_FIFO_SLIPS = 1;
+`else
+  localparam bit HAS_FIFO_SLIPS = 0;
+`endif
+
   // register kinds
   localparam int K_NONE = 0, K_RO = 1, K_RW = 2, K_CNT = 3, K_W1C = 4, K_TABLE = 5;
 
@@ -121,6 +129,7 @@
     if (a >= R_CARRIER_CFG && a < R_CARRIER_CFG + nc) return K_RW;
     if (a >= R_CARRIER_SIZE && a < R_CARRIER_SIZE + nc) return K_RW;
     if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + nc) return K_W1C;
+    if (a == R_FIFO_SLIPS && HAS_FIFO_SLIPS) return K_W1C;
     if (a >= 'h100 && a <= 'h2FF) return K_TABLE;
     return K_NONE;
   endfunction
@@ -772,6 +781,8 @@
       end
       cnt_exact[R_DN_MISSED] = 0;
       for (int c = 0; c < 32; c++) cflags[c] = 0;
+      slips = 0;
+      slips_on = 0;
     endfunction
 
     function bit [15:0] reg_at(int a, int u);
@@ -843,6 +854,7 @@
       if (a >= R_CRC_ERRORS && a <= R_DN_MISSED) return cnt[a];
       if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + 32) return {12'h0, cflags[a - R_CARRIER_FLAGS]};
       if (a == R_SWAP_HFN) return last_target;
+      if (a == R_FIFO_SLIPS) return {12'h0, slips};
       v = regs.exists(a) ? regs[a] : 16'h0;
       if (a == R_VS_RANGE && v[5:0] < 16) v[5:0] = 16;
       return v;
@@ -1340,6 +1352,8 @@
       else if (k == K_CNT) begin
         cnt[a] = 0;
         cnt_exact[a] = 1;
+      end else if (k == K_W1C && a == R_FIFO_SLIPS) begin
+        slips = (slips & ~v[3:0]) | slips_on;
       end else if (k == K_W1C) cflags[a - R_CARRIER_FLAGS] = cflags[a - R_CARRIER_FLAGS] & ~v[3:0];
     endfunction
 
@@ -2556,6 +2570,12 @@
 
     // clock holds and FIFO slips
 
+    // FIFO_SLIPS as the slips below set it: bit 0 upstream RX, 1 downstream RX,
+    // 2 upstream TX, 3 downstream TX; slips_on holds the FIFOs that still drop
+    // words, whose bits a clear leaves set
+    bit [3:0] slips;
+    bit [3:0] slips_on;
+
     // a held clock: its edges after hold_t[i] come hold_d[i] later
     real up_hold_t[$];
     real up_hold_d[$];
@@ -2623,6 +2643,7 @@
     real dl_restart_delay;
 
     function void dl_cut_after(int n, real delay, real t);
+      slips[3] = 1;
       dl_cut_at = dl_words + n + 1;
       dl_restart_on = 1;
       dl_restart_k = up_next_k(t);
@@ -2705,6 +2726,12 @@
     bit ul_late_on;
 
     function void ul_underflow(real t, int tries, bit must);
+      // the port half empties the FIFO while it waits, so only the catch-up of
+      // late core frames during its start delay fills it
+      if (!must) begin
+        slips[2] = 1;
+        slips_on[2] = 1;
+      end
       ul_late_on = 0;
       ul_wait_on = 1;
       ul_wait_k = up_next_k(t);
@@ -2730,6 +2757,7 @@
         note($sformatf("upstream TX restarts at HFN %0d X 0", hfn_of(ul_wait_k)));
         if (ul_wait_must) quiet_ul = 0;
         ul_wait_on = 0;
+        slips_on[2] = 0;
         return;
       end
       if (d == 0 && k == 0 && ul_wait_tries > 1) begin
@@ -2738,22 +2766,37 @@
         return;
       end
       ul_wait_on = 0;
+      slips_on[2] = 0;
       if (d == 0 && k == 0 && !ul_wait_must) begin
         note("upstream TX still waits");
         return;
       end
       fail($sformatf("upstream TX sends %08h/%h where its restart with the K28.5 word of HFN %0d X 0 is due", d, k, hfn_of(ul_wait_k)));
       ul_late_on = 1;
+      ul_late_t = t;
     endfunction
 
-    // where the frames went after a wrong restart
+    // where the frames went after a wrong restart; with ul_relearn set the
+    // monitor follows them again from a K28.5 word a hyperframe after the restart
+    bit ul_relearn;
+    real ul_late_t;
+
     function void ul_late(real t);
       int u;
-      ul_late_on = 0;
+      real d;
       u = up_at(t);
       u = u - x_of(u);
+      d = (t - up_t0[u]) / t_up;
+      if (!ul_relearn || t > ul_late_t + 128.0 * 16.0 * t_up) ul_late_on = 0;
+      else return;
       note($sformatf("upstream TX K28.5 of HFN %0d comes %0.2f word cycles after the upstream RX one, %0.2f before the slip",
-                     hfn_of(u), (t - up_t0[u]) / t_up, ul_delay_ref));
+                     hfn_of(u), d, ul_delay_ref));
+      if (!ul_relearn) return;
+      ul_mon_reset();
+      ul_delay_ref = d;
+      ulf_delay_ref = -1;
+      ul_zero_check = 0;
+      quiet_ul = 0;
     endfunction
 
     // downstream frames read from t on, and back more frames before, are not
@@ -2771,6 +2814,7 @@
     function void dn_slip(real t_slip);
       int k;
       k = dn_next_k(t_slip) + 256;
+      slips[1] = 1;
       if (dn_ep.size() > 0 && dn_ep[$].end_max == NEVER) begin
         dn_unjudged(t_slip);
         dn_ep[$].end_max = k + 7;
@@ -2784,6 +2828,7 @@
     // second hyperframe start after it finds no K28.5
     function int up_slip(real t);
       int u;
+      slips[0] = 1;
       u = up_at(t) - 1;
       if (eng_on && u < eng_stop) eng_stop = u;
       cnt_exact[R_CRC_ERRORS] = 0;
diff -ruN a/tb/adm_tb.sv b/tb/adm_tb.sv
--- a/tb/adm_tb.sv
+++ b/tb/adm_tb.sv
@@ -1903,6 +1903,29 @@
     m.ul_underflow($realtime, tries, must);
   endtask
 
+  // FIFO_SLIPS, after a write of clear when that is 0 or more; the model knows the value
+  task automatic slips_read(string what, int clear = -1);
+    adm_packet p[$];
+    bit [15:0] d[$];
+    real t0;
+    if (clear >= 0) begin
+      d.push_back(16'(clear));
+      p.push_back(m.pkt_write_reg(0, R_FIFO_SLIPS, d));
+    end
+    p.push_back(m.pkt_read_reg(0, R_FIFO_SLIPS));
+    t0 = $realtime;
+    foreach (p[i]) m.send_up(p[i]);
+    foreach (p[i])
+      while (!m.ack_done(p[i].id)) begin
+        @(posedge vif.clk_up);
+        if ($realtime - t0 > 400.0e3) begin
+          m.fail($sformatf("no acknowledgement for FIFO_SLIPS %s", what));
+          bench_end();
+        end
+      end
+    m.note($sformatf("FIFO_SLIPS %h %s", m.acks[p[$].id].got_data, what));
+  endtask
+
   task automatic test_slip();
     adm_table dl;
     adm_table ul;
@@ -1916,7 +1939,8 @@
     real t;
     real tl;
     real tr;
-    vif.t_limit = 1.0e6;
+    real ref0;
+    vif.t_limit = HAS_FIFO_SLIPS ? 1.3e6 : 1.0e6;
     // downstream hyperframes start near upstream X 150
     power_on($urandom_range(149), 226, $urandom_range(149), 76);
     wait_engine();
@@ -1938,6 +1962,7 @@
       for (int i = 0; i < 16; i++) d.push_back(b < 2 ? dl.e[b * 16 + i] : ul.e[i]);
       ps.push_back(m.pkt_write_table(0, b < 2 ? 'h100 + b * 16 : 'h200, d, b == 2));
     end
+    if (HAS_FIFO_SLIPS) ps.push_back(m.pkt_read_reg(0, R_FIFO_SLIPS));
     foreach (ps[i]) begin
       ps[i].gap = 0;
       m.send_up(ps[i]);
@@ -1951,12 +1976,23 @@
 
     // downstream TX
     dn_tx_slip(h + 24, 1);
+    if (HAS_FIFO_SLIPS) begin
+      while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
+      slips_read("after the downstream TX slip");
+      slips_read("after a write of the other bits", 'h7);
+      slips_read("after a write of bit 3", 'h8);
+    end
 
     // downstream RX: core frames stop with clk_up while clk_dn runs
     at_word(h + 100, 3);
     t = $realtime;
     hold_clock(1, 5.0 * 16.0 * vif.per_up);
     m.dn_slip(t);
+    if (HAS_FIFO_SLIPS) begin
+      #(5.0 * 16.0 * vif.per_up);
+      slips_read("after the downstream RX slip");
+      slips_read("after a write of bit 1", 'h2);
+    end
     dl_fill_check("after the downstream TX slip");
 
     // the second downstream hyperframe start after the slip
@@ -1968,14 +2004,33 @@
     // upstream TX: the TX FIFO runs empty after 11 words and the RX FIFO fills
     // after 16, for a stop from word 5
     at_word(h + 256 + 180, 5);
+    if (HAS_FIFO_SLIPS) begin
+      // after a wrong restart the acknowledgements come again from the next
+      // hyperframe on, at the delay the port half took
+      ref0 = m.ul_delay_ref;
+      m.ul_relearn = 1;
+    end
     core_hold(13.0 * vif.per_up, 1, 1, 1);
     wait_until_u(h + 512 + 4);
+    if (HAS_FIFO_SLIPS) begin
+      while (m.quiet_ul) @(posedge vif.clk_up);
+      m.ack_settle();
+      slips_read("after the upstream TX underflow");
+      slips_read("after a write of bit 2", 'h4);
+    end
 
     // downstream TX again, so that the core can stop while that port half waits;
     // the upstream RX slip moves the core frames, so the restart time is not judged
     u = h + 512 + 140;
     while (u < m.up_u + 4) u += 256;
     dn_tx_slip(u, 0);
+    if (HAS_FIFO_SLIPS) begin
+      while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
+      slips_read("after the second downstream TX slip");
+      slips_read("after a write of bit 3", 'h8);
+      // the upstream slips still fall before the next hyperframe start
+      if (u + 30 < m.up_u + 2) u = m.up_u - 28;
+    end
 
     // upstream RX and TX, from word 1, where the RX FIFO holds the most; the core
     // frames that follow are late by the words lost, so the TX port half may wait
@@ -1994,7 +2049,23 @@
     m.dl_mon_reset();
     m.engine_stop(tl, 0);
     m.dn_loss(tl);
-    #(8.0 * 16.0 * vif.per_up);
+    if (m.ul_relearn) begin
+      m.ul_delay_ref = ref0;
+      m.ul_relearn = 0;
+    end
+    if (HAS_FIFO_SLIPS) begin
+      // port resets while both ports hunt set no bit
+      #(4.0 * 16.0 * vif.per_up);
+      vif.rq_up_n = 0;
+      vif.rq_dn_n = 0;
+      apply();
+      #(400.0);
+      vif.rq_up_n = 1;
+      vif.rq_dn_n = 1;
+      apply();
+      m.note("reset up dn for 400 ns");
+    end
+    #(tl + 8.0 * 16.0 * vif.per_up - $realtime);
     tr = $realtime;
     m.engine_restart(tr, tr);
     m.dn_restart(tl, m.up_time(k + 256));
@@ -2009,6 +2080,21 @@
     reg_read(R_DN_RX_ARRIVAL, v);
     m.dmap_set(v[4:0], m.off_reg, $realtime);
     if (m.dmap_k != k0) m.fail($sformatf("downstream frames read %0d frames from where the clock holds put them", m.dmap_k - k0));
+    if (HAS_FIFO_SLIPS) begin
+      slips_read("after the upstream RX slip and the port resets");
+      slips_read("after a write of bits 0 and 2", 'h5);
+      // a downstream reset leaves the bit of a slip, a core reset clears it
+      u = m.up_u + 2;
+      while (m.x_of(u) < 16 || m.x_of(u) > 200) u++;
+      dn_tx_slip(u, 0);
+      while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
+      slips_read("after a third downstream TX slip");
+      do_reset(0, 0, 1, 400.0);
+      slips_read("after rst_dn_n");
+      do_reset(1, 0, 0, 400.0);
+      wait_engine();
+      slips_read("after rst_core_n");
+    end
     wait_frames(16);
     if (m.dl_part_checked < 2) m.fail("too few frames cut by a downstream TX slip checked");
   endtask
