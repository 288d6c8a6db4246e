`timescale 1ns/1ps

import adm_model_pkg::*;

interface adm_if;
  logic clk_core;
  logic clk_up;
  logic clk_dn;
  logic clk_tst;
  logic rst_core_n;
  logic rst_up_n;
  logic rst_dn_n;
  logic rst_tst_n;
  logic [31:0] up_rx_data;
  logic [3:0] up_rx_k;
  logic [31:0] up_tx_data;
  logic [3:0] up_tx_k;
  logic [31:0] dn_rx_data;
  logic [3:0] dn_rx_k;
  logic [31:0] dn_tx_data;
  logic [3:0] dn_tx_k;
  logic [31:0] loc_dl_tdata;
  logic [4:0] loc_dl_tdest;
  logic loc_dl_tlast;
  logic loc_dl_tvalid;
  logic loc_dl_tready;
  logic [31:0] loc_ul_tdata;
  logic [4:0] loc_ul_tdest;
  logic loc_ul_tlast;
  logic loc_ul_tvalid;
  logic loc_ul_tready;
  logic tst_mode;
  logic tst_se;
  logic [15:0] tst_si;
  logic [15:0] tst_so;
  logic [1:0] tst_phase;
  logic tst_mbist_start;
  logic tst_mbist_done;
  logic tst_mbist_fail;

  real per_core;
  real per_up;
  real per_dn;
  real per_tst;
  real ph_core;
  real ph_up;
  real ph_dn;
  bit clk_core_on;
  bit clk_up_on;
  bit clk_dn_on;
  bit clk_tst_on;
  bit gen_on;
  bit mon_on;
  real t_limit;
  longint core_cycles;
  real tready_low_until;
  bit mbist_active;
  int dl_ready_pct;
  bit force_low;
  // loc_ul source: 0 off, 1 the samples the next period's table needs, 2 every cycle,
  // 3 every cycle to a carrier outside the design
  int lu_mode;
  int lu_gap_pct;
  int lu_ncar;
  int lu_bad_pct;
  int lu_q;
  int lu_rr;
  int lu_first_cycle_valid;
  logic rq_core_n;
  logic rq_up_n;
  logic rq_dn_n;
  logic rq_tst_n;
  logic rq_mode;
  logic rq_se;
  logic [15:0] rq_si;
  logic rq_mbist;
endinterface

class adm_env;
  virtual adm_if vif;
  adm_model m;
  int lu_extra[32];
  int lu_short[32];
  bit [4:0] lu_bad_dest[$];
  bit [4:0] lu_plan[$];

  // the pins follow the requests at the next falling core clock edge
  task automatic apply();
    @(negedge vif.clk_core);
    #(0.01);
  endtask

  function new(virtual adm_if v, adm_model mm);
    vif = v;
    m = mm;
    for (int c = 0; c < 32; c++) begin
      lu_extra[c] = 0;
      lu_short[c] = 0;
    end
  endfunction


  function automatic void lu_build_plan(int q);
    adm_table tab;
    bit [15:0] e;
    int n[32];
    lu_plan.delete();
    for (int c = 0; c < 32; c++) n[c] = 0;
    tab = m.ul_table_at(16 * q);
    for (int f = 0; f < 16; f++)
      for (int s = 0; s < 16; s++) begin
        e = tab.e[s * 16 + f];
        if (e[14]) n[e[6:2]]++;
      end
    for (int c = 0; c < 32; c++) begin
      n[c] = n[c] + lu_extra[c] - lu_short[c];
      if (n[c] < 0) n[c] = 0;
    end
    for (int f = 0; f < 16; f++)
      for (int s = 0; s < 16; s++) begin
        e = tab.e[s * 16 + f];
        if (e[14] && n[e[6:2]] > 0) begin
          lu_plan.push_back(e[6:2]);
          n[e[6:2]]--;
        end
      end
    for (int c = 0; c < 32; c++)
      while (n[c] > 0) begin
        lu_plan.push_back(5'(c));
        n[c]--;
      end
  endfunction

  // helpers

  task automatic bench_end();
    m.final_checks();
    $display("note: %0d downstream and %0d upstream frames checked, %0d loc_dl samples, %0d loc_ul samples",
             m.dl_frames_checked, m.ul_frames_checked, m.ldl_beats, m.loc_accepted);
    if (m.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", m.errors);
    $finish;
  endtask

  task automatic wait_frames(int n);
    int u0;
    u0 = m.up_u;
    while (m.up_u < u0 + n) @(posedge vif.clk_up);
  endtask

  task automatic wait_until_u(int u);
    while (m.up_u < u) @(posedge vif.clk_up);
  endtask

  // wait for the generator to build the next frame with this X
  task automatic wait_x(int x);
    @(posedge vif.clk_up);
    while (m.x_of(m.up_u) != x || m.up_n % 16 != 1) @(posedge vif.clk_up);
  endtask

  task automatic wait_sender_idle();
    while (m.up_pq.size() > 0 || m.up_gap > 0) @(posedge vif.clk_up);
  endtask

  task automatic wait_engine(real tmo_us = 300.0);
    real t0;
    t0 = $realtime;
    while (!m.eng_on) begin
      @(posedge vif.clk_up);
      if ($realtime - t0 > tmo_us * 1000.0) begin
        m.fail("upstream sync and downstream TX start not seen");
        bench_end();
      end
    end
  endtask

  task automatic xfer(adm_packet p, output adm_ack_exp e, input real tmo_us = 400.0);
    real t0;
    t0 = $realtime;
    m.send_up(p);
    while (!m.ack_done(p.id)) begin
      @(posedge vif.clk_up);
      if ($realtime - t0 > tmo_us * 1000.0) begin
        m.fail($sformatf("no acknowledgement for %s", p.str()));
        bench_end();
      end
    end
    e = m.acks[p.id];
  endtask

  task automatic wait_acks(real tmo_us = 600.0);
    real t0;
    t0 = $realtime;
    while (m.acks_pending() || m.up_pq.size() > 0 || m.dn_pq.size() > 0 || m.fwd_q.size() > 0) begin
      @(posedge vif.clk_up);
      if ($realtime - t0 > tmo_us * 1000.0) begin
        m.fail("acknowledgements or forwarded packets outstanding");
        return;
      end
    end
  endtask

  task automatic reg_read(int a, output bit [15:0] v);
    adm_ack_exp e;
    xfer(m.pkt_read_reg(0, a), e);
    v = 0;
    if (e == null) return;
    if (e.got_status != 0) m.fail($sformatf("READ_REG %03h status %0d", a, e.got_status));
    v = e.got_data;
  endtask

  task automatic reg_write(int a, bit [15:0] d[$], int status = 0);
    adm_ack_exp e;
    xfer(m.pkt_write_reg(0, a, d), e);
    if (e != null && e.got_status != status) m.fail($sformatf("WRITE_REG %03h status %0d", a, e.got_status));
  endtask

  task automatic reg_write1(int a, bit [15:0] v);
    bit [15:0] d[$];
    d.push_back(v);
    reg_write(a, d);
  endtask

  task automatic reg_expect(int a, bit [15:0] v, string what);
    bit [15:0] got;
    reg_read(a, got);
    if (got != v) m.fail($sformatf("%s: register %03h reads %04h, expected %04h", what, a, got, v));
  endtask

  task automatic wait_dn_sync(real tmo_us = 300.0);
    bit [15:0] st;
    real t0;
    t0 = $realtime;
    forever begin
      reg_read(R_STATUS, st);
      if (st[1]) break;
      if ($realtime - t0 > tmo_us * 1000.0) begin
        m.fail("downstream port never in sync");
        bench_end();
      end
      #(3000.0);
    end
    if (m.dn_sync_at($realtime - 2000.0) == 0) m.fail("STATUS shows downstream sync before the bench expects it");
  endtask

  // DN_RX_OFFSET from DN_RX_ARRIVAL, 6 cycles after the arrival
  task automatic program_offset();
    bit [15:0] arr;
    int lr;
    int off;
    real t0;
    real t;
    t0 = $realtime;
    reg_read(R_DN_RX_ARRIVAL, arr);
    t = $realtime;
    m.arrival_check(arr[4:0], t0, t, "downstream sync");
    lr = int'(16.0 * vif.per_up / vif.per_core + 0.5);
    off = (arr[4:0] + 6) % lr;
    if (off > 15) off = 0;
    reg_write1(R_DN_RX_OFFSET, 16'(off));
    m.dmap_set(arr[4:0], off, t);
  endtask

  task automatic load_tables(adm_table dl, adm_table ul, int gap = 1);
    adm_packet p;
    adm_packet ps[$];
    adm_ack_exp e;
    bit [15:0] d[$];
    bit same;
    for (int tb = 0; tb < 2; tb++)
      for (int b = 0; b < 16; b++) begin
        d.delete();
        same = 1;
        for (int i = 0; i < 16; i++) begin
          d.push_back(tb == 0 ? dl.e[b * 16 + i] : ul.e[b * 16 + i]);
          if (d[i] != (tb == 0 ? m.dl_shadow.e[b * 16 + i] : m.ul_shadow.e[b * 16 + i])) same = 0;
        end
        if (same) continue;
        p = m.pkt_write_table(0, (tb == 0 ? 'h100 : 'h200) + b * 16, d);
        p.gap = gap;
        ps.push_back(p);
        m.send_up(p);
      end
    foreach (ps[i]) begin
      while (!m.ack_done(ps[i].id)) @(posedge vif.clk_up);
      e = m.acks[ps[i].id];
      if (e.got_status != 0) m.fail($sformatf("WRITE_TABLE status %0d", e.got_status));
    end
  endtask

  // commit away from the end of a hyperframe
  task automatic commit(output int target);
    adm_ack_exp e;
    wait_sender_idle();
    while (m.x_of(m.up_u) < 16 || m.x_of(m.up_u) > 200) @(posedge vif.clk_up);
    xfer(m.pkt_nop(0, 1), e);
    target = e == null ? -1 : e.got_hfn;
  endtask

  task automatic wait_not_busy();
    while (m.up_u <= m.busy_end_u + 2) @(posedge vif.clk_up);
  endtask

  // tables

  function automatic bit [15:0] dl_entry(bit fwd, bit drp, int fp, int sp, int c);
    return {fwd, drp, 4'(fp), 3'(sp), 5'(c), 2'b00};
  endfunction

  function automatic bit [15:0] ul_entry(bit dn, bit lc, int p, int sd, int c);
    return {dn, lc, 4'(p), 3'(sd), 5'(c), 2'b00};
  endfunction

  // every downstream slot fed from an upstream slot moved by mmin to mmax frames;
  // even_only puts every copy in bank 0. moves stay within 1 to 14 frames: a move
  // of 0 races the framer's read of the same frame, and 15 the next write of the entry.
  function automatic adm_table dl_full(int mmin, int mmax, bit even_only, int ncar, bit drops);
    adm_table t;
    bit used[256];
    int f;
    int s;
    int mv;
    int tries;
    t = new;
    for (int i = 0; i < 256; i++) used[i] = 0;
    for (int fp = 0; fp < 16; fp++)
      for (int sp = 0; sp < 8; sp++) begin
        tries = 0;
        do begin
          mv = even_only ? mmin : $urandom_range(mmax, mmin);
          f = (fp - mv + 32) % 16;
          s = even_only ? 2 * ((sp + fp) % 8) : $urandom_range(15);
          tries++;
        end while (used[s * 16 + f] && tries < 1000);
        if (used[s * 16 + f]) $fatal(1, "bench: no free downlink entry");
        used[s * 16 + f] = 1;
        t.e[s * 16 + f] = dl_entry(1, 0, fp, sp, 0);
      end
    if (drops)
      for (int i = 0; i < 256; i++) begin
        s = i / 16;
        t.e[i] = t.e[i] | dl_entry(0, 1, 0, 0, s % ncar);
      end
    return t;
  endfunction

  // only the entries of the first n upstream slots, to keep table loads short
  function automatic adm_table sparse(adm_table t, int n);
    for (int i = n * 16; i < 256; i++) t.e[i] = 0;
    return t;
  endfunction

  // uplink sources dmin to dmax frames behind the newest complete downstream frame;
  // 1 to 14 keeps clear of the frame in progress and the one that follows it
  function automatic adm_table ul_full(bit dn, bit lc, int dmin, int dmax, int ncar);
    adm_table t;
    int c0;
    int d;
    t = new;
    c0 = m.ul_c0();
    for (int f = 0; f < 16; f++)
      for (int s = 0; s < 16; s++) begin
        d = $urandom_range(dmax, dmin);
        t.e[s * 16 + f] = ul_entry(dn, lc, (f + c0 - d + 32) % 16, $urandom_range(7), s % ncar);
      end
    return t;
  endfunction

  // slots 0 to 7 of every TX frame position take downstream slot s, so every
  // realignment entry of both banks is read in every period
  function automatic adm_table ul_cover(bit lc, int ncar);
    adm_table t;
    int c0;
    int d;
    t = new;
    c0 = m.ul_c0();
    for (int s = 0; s < 8; s++) begin
      d = $urandom_range(13, 1);
      for (int f = 0; f < 16; f++)
        t.e[s * 16 + f] = ul_entry(1, lc, (f + c0 - d + 32) % 16, s, s % ncar);
    end
    return t;
  endfunction

  task automatic carriers(int n, int size);
    bit [15:0] c[$];
    bit [15:0] z[$];
    for (int i = 0; i < n; i++) begin
      c.push_back({1'b1, 6'h0, 9'(i * size)});
      z.push_back(16'(size));
    end
    reg_write(R_CARRIER_SIZE, z);
    reg_write(R_CARRIER_CFG, c);
  endtask

  // resets


  task automatic do_reset(bit rc, bit ru, bit rd, real len);
    real ta;
    real tr;
    ta = $realtime;
    if (rc || ru) begin
      m.quiet_ul = 1;
      m.quiet_dl = 1;
      m.quiet_ldl = 1;
      m.ul_mon_reset();
      m.dl_mon_reset();
    end
    if (rd) begin
      m.quiet_dl = 1;
      m.dl_mon_reset();
    end
    if (rc) m.core_reset(ta);
    else if (ru) m.engine_stop(ta, 0);
    if ((rd || ru) && !rc) m.dn_loss(ta);
    if (rc) vif.rq_core_n = 0;
    if (ru) vif.rq_up_n = 0;
    if (rd) vif.rq_dn_n = 0;
    apply();
    #(len);
    if (rc) vif.rq_core_n = 1;
    if (ru) vif.rq_up_n = 1;
    if (rd) vif.rq_dn_n = 1;
    apply();
    tr = $realtime;
    if (rc || ru) begin
      m.engine_restart(tr, tr);
      m.ul_mon_reset();
      m.ul_zero_check = 1;
    end
    if (rc) begin
      m.dl_mon_reset();
      m.dl_zero_check = 1;
      vif.tready_low_until = tr + 330.0 * vif.per_core;
    end
    if (rc || rd) m.dn_restart(tr, tr);
    // core frames stop with the upstream port, so the downstream port hunts from the
    // assertion on but can verify only once the upstream port is in verify again
    else if (ru) m.dn_restart(ta, m.up_time(m.up_next_k(tr + 1500.0)));
    if (rd && !rc && !ru) begin
      m.dl_mon_reset();
      m.quiet_dl = 0;
      m.quiet_dl_until = tr + 3.0 * 16.0 * vif.per_up;
    end
    m.note($sformatf("reset%s%s%s for %0.0f ns", rc ? " core" : "", ru ? " up" : "", rd ? " dn" : "", len));
  endtask

  // start of every run
  task automatic power_on(int up_h, int up_x, int dn_h, int dn_x, real rlen = 400.0);
    real tr;
    m.up_u0 = up_h * 256 + up_x;
    m.dn_v0 = dn_h * 256 + dn_x;
    m.up_b0 = $urandom_range(4095);
    m.dn_b0 = $urandom_range(4095);
    m.t_up = vif.per_up;
    m.t_dn = vif.per_dn;
    m.t_core = vif.per_core;
    m.loc_beta = 16.0 * vif.per_up + 3.0 * vif.per_core;
    vif.rq_core_n = 0;
    vif.rq_up_n = 0;
    vif.rq_dn_n = 0;
    vif.rq_tst_n = 0;
    vif.rq_si = 0;
    vif.rq_mbist = 0;
    vif.ph_core = real'($urandom_range(8000)) / 1000.0;
    vif.ph_up = real'($urandom_range(16000)) / 1000.0;
    vif.ph_dn = real'($urandom_range(32000)) / 1000.0;
    vif.clk_core_on = 1;
    vif.clk_up_on = 1;
    vif.clk_dn_on = 1;
    vif.gen_on = 1;
    #(rlen);
    vif.rq_tst_n = 1;
    #(real'($urandom_range(20)));
    vif.rq_core_n = 1;
    vif.rq_up_n = 1;
    vif.rq_dn_n = 1;
    apply();
    tr = $realtime;
    vif.tready_low_until = tr + 330.0 * vif.per_core;
    m.engine_restart(tr, tr);
    m.dn_restart(tr, tr);
    @(posedge vif.clk_core);
    vif.mon_on = 1;
  endtask

  // common start: sync, identifier, delay, downstream sync, read offset
  task automatic bring_up(int dl_delay);
    wait_engine();
    reg_expect(R_ID, 16'hADD0, "identifier");
    set_dl_delay(dl_delay);
    wait_dn_sync();
    program_offset();
  endtask

  // the framer takes DL_DELAY only when it starts, so a new value needs an upstream relock
  task automatic set_dl_delay(int dl_delay);
    if (dl_delay != m.dl_delay_at(m.up_u)) begin
      reg_write1(R_DL_DELAY, 16'(dl_delay));
      do_reset(0, 1, 0, 400.0);
      wait_engine();
    end else reg_write1(R_DL_DELAY, 16'(dl_delay));
    m.dl_delay_ref = -1;
  endtask

  // DL_DELAY written in sync with every monitor running: the register reads the
  // new value, and the pins, the frames and DN_TX_FILL stay as they are
  task automatic dl_delay_live(int dl_delay);
    bit [15:0] fill0;
    bit [15:0] fill;
    real d0;
    real shift;
    int n0;
    int applied;
    applied = m.dl_delay_at(m.up_u);
    reg_read(R_DN_TX_FILL, fill0);
    d0 = m.dl_delay_last;
    reg_write1(R_DL_DELAY, 16'(dl_delay));
    reg_expect(R_DL_DELAY, 16'(dl_delay), "DL_DELAY after a write in sync");
    n0 = m.dl_k_count;
    while (m.dl_k_count < n0 + 2) @(posedge vif.clk_dn);
    reg_read(R_DN_TX_FILL, fill);
    shift = m.dl_delay_last - d0;
    m.note($sformatf("DL_DELAY %0d written with %0d applied: downstream TX pin delay %0.3f ns, was %0.3f ns, DN_TX_FILL %0d, was %0d",
                     dl_delay, applied, m.dl_delay_last, d0, fill[5:0], fill0[5:0]));
    if (shift > 0.01 || shift < -0.01)
      m.fail($sformatf("downstream TX pin delay moves by %0.3f ns at a DL_DELAY write of %0d in sync with %0d applied", shift, dl_delay, applied));
    if (fill != fill0)
      m.fail($sformatf("DN_TX_FILL %0d after a DL_DELAY write of %0d in sync, was %0d", fill[5:0], dl_delay, fill0[5:0]));
  endtask

  // after the framer starts again: the pin delay moves by the change of the
  // applied delay, within 1.5 words for the clk_dn phase, and is the same as
  // before less DN_TX_FILL
  task automatic dl_delay_restart(real d0, int previous, string what);
    real shift;
    real want;
    int applied;
    dl_fill_check(what);
    applied = m.dl_delay_at(m.up_u);
    shift = m.dl_delay_last - d0;
    want = real'(applied - previous) * vif.per_core;
    m.note($sformatf("%s: DL_DELAY %0d applied after %0d, downstream TX pin delay moves by %0.3f ns", what, applied, previous, shift));
    if (shift < want - 1.5 * vif.per_dn || shift > want + 1.5 * vif.per_dn)
      m.fail($sformatf("%s: downstream TX pin delay moves by %0.3f ns for DL_DELAY %0d applied after %0d, %0.3f ns expected",
                       what, shift, applied, previous, want));
  endtask

  task automatic dl_fill_check(string what);
    bit [15:0] fill;
    real d;
    int n0;
    n0 = m.dl_k_count;
    while (m.dl_k_count < n0 + 1) @(posedge vif.clk_dn);
    reg_read(R_DN_TX_FILL, fill);
    d = m.dl_delay_last - real'(fill[5:0]) * vif.per_dn;
    if (m.dl_delay_ref < 0) begin
      m.dl_delay_ref = d;
      m.note($sformatf("%s: downstream TX pin delay %0.3f ns, DN_TX_FILL %0d", what, m.dl_delay_last, fill[5:0]));
    end else if (d > m.dl_delay_ref + 0.01 || d < m.dl_delay_ref - 0.01)
      m.fail($sformatf("%s: downstream TX pin delay %0.3f ns less DN_TX_FILL %0d words is %0.3f ns, was %0.3f ns",
                       what, m.dl_delay_last, fill[5:0], d, m.dl_delay_ref));
    else m.note($sformatf("%s: downstream TX pin delay %0.3f ns, DN_TX_FILL %0d, same less the fill", what, m.dl_delay_last, fill[5:0]));
  endtask

  task automatic test_workload();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    int u_full;
    bit [15:0] d[$];
    longint c0;
    vif.t_limit = 1.0e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(4);
    // vendor subchannels are listed too: they must not be copied
    d = '{16'b1011_0110_1011_1010, 16'hFFFF, 16'h0000, 16'h8001, 16'b0110_1001_0110_1010, 16'h0000, 16'hFFFF, 16'h0000};
    reg_write(R_DL_COPY0, d);
    carriers(8, 32);
    dl = dl_full(1, 14, 0, 8, 1);
    ul = ul_full(1, 1, 1, 13, 8);
    vif.lu_mode = 1;
    vif.lu_gap_pct = 25;
    vif.dl_ready_pct = 85;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 32);

    // the relock for DL_DELAY 6 runs under traffic ahead of the power window and can
    // count a core frame without a downstream frame, so DN_MISSED is cleared after it
    set_dl_delay(6);
    wait_dn_sync();
    reg_write1(R_DN_MISSED, 0);
    wait_frames(32);
    u_full = m.up_u;
    c0 = vif.core_cycles;
    $display("FIGURE full_load_start_ns %0d", longint'($realtime));
    wait_until_u(u_full + 256);
    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", vif.core_cycles - c0);
    wait_frames(4);
    reg_read(R_CRC_ERRORS, d[0]);
    reg_read(R_TDEST_DROPS, d[0]);
    reg_read(R_DN_MISSED, d[0]);
    reg_read(R_FWD_DROPS, d[0]);
    reg_read(R_ACK_DROPS, d[0]);
    for (int c = 0; c < 8; c++) reg_read(R_CARRIER_FLAGS + c, d[0]);
    reg_read(R_SWAP_HFN, d[0]);
    if (m.dl_frames_checked < 300 || m.ul_frames_checked < 300 || m.ldl_beats < 256 * 16)
      m.fail("workload checked too little traffic");
  endtask

  function automatic adm_table dl_drops_only(int ncar);
    adm_table t;
    t = new;
    for (int i = 0; i < 256; i++) t.e[i] = dl_entry(0, 1, 0, 0, (i / 16) % ncar);
    return t;
  endfunction

  task automatic test_throughput();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    int dl_ok;
    int dl_n;
    int ul_ok;
    int ul_n;
    int worst;
    int f;
    string names[3];
    vif.t_limit = 1.2e6;
    vif.per_up = vif.per_core;
    vif.per_dn = 2.0 * vif.per_core;
    names = '{"all-drop", "all-local", "adversarial"};
    power_on($urandom_range(149), 230, $urandom_range(149), 240);
    // odd delay: the framer's bank-0 reads meet the even slots' writes
    bring_up(5);
    carriers(4, 64);
    vif.lu_mode = 2;
    vif.lu_ncar = 4;
    m.loc_calib = 1;
    worst = 1000;
    for (int k = 0; k < 3; k++) begin
      if (k == 0) begin
        dl = dl_drops_only(4);
        ul = ul_full(1, 0, 1, 13, 4);
      end else if (k == 1) begin
        // at 16-cycle frames a late slot moved by one frame can miss an early read
        dl = dl_full(2, 13, 0, 4, 1);
        ul = ul_full(0, 1, 0, 0, 4);
      end else begin
        dl = dl_full(3, 3, 1, 4, 1);
        ul = ul_full(1, 1, 1, 1, 4);
      end
      if (k > 0) wait_not_busy();
      load_tables(dl, ul, 0);
      if (k > 0) begin
        wait_until_u(m.tp_u1 + 48);
        m.tp_result(dl_ok, dl_n, ul_ok, ul_n);
        f = dl_ok * 1000 / dl_n;
        if (ul_ok * 1000 / ul_n < f) f = ul_ok * 1000 / ul_n;
        m.note($sformatf("%s: downlink %0d of %0d slots, uplink %0d of %0d slots, %0d per 1000 cycles",
                         names[k - 1], dl_ok, dl_n, ul_ok, ul_n, f));
        if (f < worst) worst = f;
      end
      commit(target);
      u_sw = m.dl_swap_u[$];
      wait_until_u(u_sw + 40);
      m.tp_start(u_sw + 40, u_sw + 40 + 128, u_sw + 40, u_sw + 40 + 128);
    end
    wait_until_u(m.tp_u1 + 48);
    m.tp_result(dl_ok, dl_n, ul_ok, ul_n);
    f = dl_ok * 1000 / dl_n;
    if (ul_ok * 1000 / ul_n < f) f = ul_ok * 1000 / ul_n;
    m.note($sformatf("%s: downlink %0d of %0d slots, uplink %0d of %0d slots, %0d per 1000 cycles",
                     names[2], dl_ok, dl_n, ul_ok, ul_n, f));
    if (f < worst) worst = f;
    $display("FIGURE slots_per_kcycle %0d", worst);
    if (worst < 990) m.fail($sformatf("throughput %0d slots per 1000 core cycles, under 990", worst));
    if (!m.loc_calib_done) m.fail("local uplink period boundary never found");

    // every even slot forwarded by 15 frames at the latest delay; each copy must
    // outlast the write of the next period's copy to its frame position, so every
    // downstream slot is judged without loss
    set_dl_delay(15);
    dl = new;
    for (int fr = 0; fr < 16; fr++)
      for (int s = 0; s < 16; s += 2) dl.e[s * 16 + fr] = dl_entry(1, 0, (fr + 15) % 16, 7 - s / 2, 0);
    ul = new;
    wait_not_busy();
    load_tables(dl, ul, 0);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 20);
    dl_n = m.dl_frames_checked;
    wait_until_u(u_sw + 84);
    if (m.dl_frames_checked - dl_n < 60) m.fail("too few downstream frames checked with forwards by 15 frames");
  endtask

  function automatic bit [1:0] johnson_next(bit [1:0] s, int dir);
    if (dir == 0) return s == 2'b00 ? 2'b01 : s == 2'b01 ? 2'b11 : s == 2'b11 ? 2'b10 : 2'b00;
    return s == 2'b00 ? 2'b10 : s == 2'b10 ? 2'b11 : s == 2'b11 ? 2'b01 : 2'b00;
  endfunction

  // follow the divider for n test clocks; it may wait a few clocks after a reset
  task automatic phase_follow(int n, inout int dir, input bit from_reset);
    bit [1:0] prev;
    bit [1:0] cur;
    int hold;
    hold = 0;
    @(negedge vif.clk_tst);
    prev = vif.tst_phase;
    repeat (n) begin
      @(negedge vif.clk_tst);
      vif.rq_si = 16'($urandom());
      cur = vif.tst_phase;
      if ($isunknown(vif.tst_so)) m.fail("tst_so unknown after reset in test mode");
      if (cur == prev) begin
        hold++;
        if (!(from_reset && prev == 2'b00 && hold <= 4)) m.fail($sformatf("tst_phase stays at %b", cur));
      end else begin
        if (dir < 0) begin
          if (cur == johnson_next(prev, 0)) dir = 0;
          else if (cur == johnson_next(prev, 1)) dir = 1;
          else m.fail($sformatf("tst_phase steps from %b to %b", prev, cur));
        end else if (cur != johnson_next(prev, dir)) m.fail($sformatf("tst_phase steps from %b to %b", prev, cur));
        from_reset = 0;
      end
      prev = cur;
    end
  endtask

  task automatic tst_reset_hold(int cycles);
    #(real'($urandom_range(80)) / 10.0);
    vif.rq_tst_n = 0;
    apply();
    #(0.5);
    if (vif.tst_phase != 0) m.fail($sformatf("tst_phase %b right after rst_tst_n", vif.tst_phase));
    repeat (cycles) begin
      @(negedge vif.clk_tst);
      if (vif.tst_phase != 0) m.fail($sformatf("tst_phase %b in reset", vif.tst_phase));
    end
    #(real'($urandom_range(80)) / 10.0);
    vif.rq_tst_n = 1;
  endtask

  // capture watch
  // in capture mode every register runs on the shift clock of its scan group,
  // so an output may move only at a clk_tst edge that raises the clock of the
  // registers behind it (groups as in adm.v)
  bit watching;
  bit capture_on;
  real capture_edge_time;
  bit [1:0] capture_phase;
  int group_edges[4];
  int output_moves[5];
  bit [4:0] moved_at_edge;

  function automatic string watch_name(int i);
    case (i)
      0: return "tst_mbist_done/fail";
      1: return "loc_dl";
      2: return "dn_tx";
      3: return "loc_ul_tready";
      default: return "up_tx";
    endcase
  endfunction

  function automatic int watch_group(int i);
    case (i)
      0: return 0;
      1: return 0;
      2: return 1;
      default: return 2;
    endcase
  endfunction

  // shift clock raised by a step of the divider, -1 for none, -2 for a wrong step
  function automatic int step_group(bit [1:0] from_phase, bit [1:0] to_phase);
    case ({from_phase, to_phase})
      4'b0001: return 0;
      4'b0111: return 1;
      4'b1110: return 2;
      4'b1000: return 3;
      default: return from_phase == to_phase ? -1 : -2;
    endcase
  endfunction

  function automatic void watch_move(int i);
    if (!capture_on) return;
    if ($realtime != capture_edge_time)
      m.fail($sformatf("%s moves at %0.3f ns in capture mode, away from any clk_tst edge", watch_name(i), $realtime));
    else moved_at_edge[i] = 1;
  endfunction

  task automatic capture_watch();
    if (watching) return;
    watching = 1;
    capture_phase = vif.tst_phase;
    fork
      forever begin
        @(posedge vif.clk_tst);
        capture_edge_time = $realtime;
      end
      forever begin
        int g;
        @(negedge vif.clk_tst);
        g = step_group(capture_phase, vif.tst_phase);
        if (capture_on) begin
          if (g == -2) m.fail($sformatf("tst_phase steps from %b to %b in capture mode", capture_phase, vif.tst_phase));
          if (g >= 0) group_edges[g]++;
          for (int i = 0; i < 5; i++)
            if (moved_at_edge[i]) begin
              output_moves[i]++;
              if (g != watch_group(i))
                m.fail($sformatf("%s moves at the clk_tst edge of %0.3f ns, which raises %s, not shift_clk%0d",
                                 watch_name(i), capture_edge_time, g < 0 ? "no shift clock" : $sformatf("shift_clk%0d", g), watch_group(i)));
            end
        end
        moved_at_edge = 0;
        capture_phase = vif.tst_phase;
      end
      forever begin
        @(vif.tst_mbist_done or vif.tst_mbist_fail);
        watch_move(0);
      end
      forever begin
        @(vif.loc_dl_tdata or vif.loc_dl_tdest or vif.loc_dl_tlast or vif.loc_dl_tvalid);
        watch_move(1);
      end
      forever begin
        @(vif.dn_tx_data or vif.dn_tx_k);
        watch_move(2);
      end
      forever begin
        @(vif.loc_ul_tready);
        watch_move(3);
      end
      forever begin
        @(vif.up_tx_data or vif.up_tx_k);
        watch_move(4);
      end
    join_none
  endtask

  // one test clock, judged by the watch
  task automatic tst_cycle();
    @(negedge vif.clk_tst);
    #(0.5);
  endtask

  // the tester stops clk_tst after a shift_clk3 edge
  task automatic tst_clock_stop();
    do @(negedge vif.clk_tst); while (vif.tst_phase != 2'b00);
    vif.clk_tst_on = 0;
    #(20.0);
  endtask

  task automatic capture_start();
    for (int g = 0; g < 4; g++) group_edges[g] = 0;
    for (int i = 0; i < 5; i++) output_moves[i] = 0;
    moved_at_edge = 0;
    capture_on = 1;
    vif.clk_tst_on = 1;
  endtask

  localparam int READY_EDGES = 257;
  localparam int MBIST_CYCLES = 5145;

  task automatic test_shift_random();
    int dir;
    bit [1:0] st;
    bit [15:0] status;
    int n;
    int edges;
    int moves[5];
    int first_moves[5];
    real t_x;
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    vif.t_limit = 1.2e6;
    vif.rq_core_n = 0;
    vif.rq_up_n = 0;
    vif.rq_dn_n = 0;
    vif.rq_tst_n = 0;
    vif.rq_mode = 1;
    vif.rq_se = 1;
    vif.rq_si = 0;
    vif.rq_mbist = 0;
    vif.clk_core_on = 1;
    vif.clk_up_on = 1;
    // clk_dn starts well after test mode, see below
    vif.clk_dn_on = 0;
    vif.clk_tst_on = 1;
    repeat (6) @(negedge vif.clk_tst);
    if (vif.tst_phase != 0) m.fail("tst_phase not 0 in reset");
    dir = -1;
    vif.rq_tst_n = 1;
    // fill every chain with random data before the power window
    phase_follow(2800, dir, 1);
    if (dir < 0) m.fail("tst_phase never moves");
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    phase_follow(800, dir, 0);
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    // a reset in every divider state
    for (int i = 0; i < 4; i++) begin
      st = 2'b00;
      for (int j = 0; j < i; j++) st = johnson_next(st, dir < 0 ? 0 : dir);
      do @(negedge vif.clk_tst); while (vif.tst_phase != st);
      tst_reset_hold(6);
    apply();
      phase_follow(40, dir, 1);
    end
    phase_follow(200, dir, 0);
    m.note($sformatf("divider runs %s", dir == 1 ? "00 10 11 01" : "00 01 11 10"));

    // capture from a test reset, the functional resets released inside test mode
    capture_watch();
    tst_clock_stop();
    vif.rq_se = 0;
    vif.rq_core_n = 1;
    vif.rq_up_n = 1;
    vif.rq_dn_n = 1;
    #(20.0);
    vif.rq_tst_n = 0;
    apply();
    #(20.0);
    vif.rq_tst_n = 1;
    apply();
    #(20.0);
    capture_start();

    // the table clear after the reset takes 256 cycles of group 2, and
    // loc_ul_tready rises on the cycle after it
    n = 0;
    while (!vif.loc_ul_tready && n < 4000) begin
      tst_cycle();
      n++;
    end
    if (!vif.loc_ul_tready) begin
      m.fail("loc_ul_tready never rises in capture mode");
      bench_end();
    end else if (group_edges[2] != READY_EDGES)
      m.fail($sformatf("loc_ul_tready rises at the shift_clk2 edge %0d after the test reset, %0d expected", group_edges[2], READY_EDGES));

    // a session runs on shift_clk0; its compares meet registers of the other
    // groups a quarter period apart, so tst_mbist_fail is not judged here
    vif.rq_mbist = 1;
    apply();
    edges = group_edges[0];
    n = 0;
    while (!vif.tst_mbist_done && n < 4 * MBIST_CYCLES + 400) begin
      tst_cycle();
      n++;
    end
    if (!vif.tst_mbist_done) begin
      m.fail("tst_mbist_done never rises in capture mode");
      bench_end();
    end
    edges = group_edges[0] - edges;
    if (edges != MBIST_CYCLES && edges != MBIST_CYCLES + 1)
      m.fail($sformatf("MBIST session of %0d shift_clk0 cycles in capture mode, %0d expected", edges, MBIST_CYCLES));
    vif.rq_mbist = 0;
    apply();
    n = 0;
    while (vif.tst_mbist_done && n < 40) begin
      tst_cycle();
      n++;
    end
    if (vif.tst_mbist_done) m.fail("tst_mbist_done stays high after tst_mbist_start fell in capture mode");
    n = 0;
    while (!vif.loc_ul_tready && n < 4000) begin
      tst_cycle();
      n++;
    end
    m.note($sformatf("capture from reset: loc_ul_tready at shift_clk2 edge %0d, MBIST session of %0d shift_clk0 cycles",
                     READY_EDGES, edges));

    // back to func mode with clk_dn stopped; every reset synchronizer keeps
    // the release that its shift clock gave it, so the core runs on and each
    // port takes the K28.5 word that starts its stream
    tst_clock_stop();
    capture_on = 0;
    vif.rq_mode = 0;
    apply();
    t_x = $realtime;
    m.up_u0 = $urandom_range(149) * 256;
    m.dn_v0 = $urandom_range(149) * 256;
    m.up_b0 = $urandom_range(4095);
    m.dn_b0 = $urandom_range(4095);
    m.t_up = vif.per_up;
    m.t_dn = vif.per_dn;
    m.t_core = vif.per_core;
    m.loc_beta = 16.0 * vif.per_up + 3.0 * vif.per_core;
    vif.gen_on = 1;
    while (!m.up_started) @(posedge vif.clk_core);
    vif.tready_low_until = t_x + 330.0 * vif.per_core;
    m.engine_restart(t_x, t_x);
    @(posedge vif.clk_core);
    vif.mon_on = 1;

    // the downstream stream starts 50 us later, so that its sync one
    // hyperframe on comes before the first register read, and a sync that
    // missed the first K28.5 word comes after it; the first clk_dn edge is
    // delayed by 10 ns because an edge at once races the first word into the port
    #(50.0e3 - ($realtime - t_x));
    vif.ph_dn = 10.0;
    vif.clk_dn_on = 1;
    while (!m.dn_started) @(posedge vif.clk_core);
    m.dn_restart(m.dn_time(m.dn_v0), m.dn_time(m.dn_v0));
    wait_engine();
    if (m.eng_first != m.up_u0 + 512)
      m.fail($sformatf("upstream TX starts %0d frames after the first K28.5 word, 512 expected", m.eng_first - m.up_u0));
    reg_read(R_STATUS, status);
    if (!status[1]) m.fail("downstream port not in sync one hyperframe after its first K28.5 word");
    if (m.dn_at($realtime) < m.dn_v0 + 272 || m.dn_at($realtime) > m.dn_v0 + 496)
      m.fail("bench: STATUS read too early or too late to tell the first downstream K28.5 word");
    reg_expect(R_ID, 16'hADD0, "identifier after test mode");
    wait_frames(40);
    if (m.dl_frames_checked < 40 || m.ul_frames_checked < 30) m.fail("too few frames after test mode");

    // capture with traffic: the upstream port and loc_dl keep moving at their own
    // group's edges. The downstream TX port half runs empty in capture, because
    // at a common clock its reads outpace the core's writes, and then waits for a
    // K28.5 word that no frame of the window carries, so dn_tx is only reported.
    bring_up(4);
    carriers(4, 64);
    dl = sparse(dl_full(1, 14, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 4), 4);
    vif.lu_mode = 1;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    m.quiet_ul = 1;
    m.quiet_dl = 1;
    m.quiet_ldl = 1;
    vif.lu_mode = 0;
    vif.mon_on = 0;
    vif.tready_low_until = 1.0e9;
    vif.rq_mode = 1;
    apply();
    #(20.0);
    capture_start();
    first_moves = output_moves;
    repeat (800) tst_cycle();
    moves = output_moves;
    repeat (800) tst_cycle();
    tst_clock_stop();
    capture_on = 0;
    m.note($sformatf("capture with traffic: loc_dl, dn_tx and up_tx move %0d, %0d and %0d times in the last 800 test clocks, dn_tx %0d times in all",
                     output_moves[1] - moves[1], output_moves[2] - moves[2], output_moves[4] - moves[4], output_moves[2] - first_moves[2]));
    // the MBIST outputs and loc_ul_tready stay still
    foreach (moves[i])
      if (i != 0 && i != 2 && i != 3 && output_moves[i] - moves[i] < 8)
        m.fail($sformatf("%s moves %0d times in the second half of capture with traffic", watch_name(i), output_moves[i] - moves[i]));

    // a test reset, then func mode from a full reset
    vif.rq_tst_n = 0;
    apply();
    #(20.0);
    vif.rq_mode = 0;
    apply();
    vif.rq_tst_n = 1;
    vif.mon_on = 1;
    do_reset(1, 1, 1, 400.0);
    wait_engine();
    n = m.dl_frames_checked;
    wait_frames(40);
    if (m.dl_frames_checked < n + 30) m.fail("too few frames after capture with traffic");
  endtask

  task automatic test_mbist();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    real t_s;
    real t_d;
    real t_f;
    longint c_s;
    longint c_d;
    vif.t_limit = 1.6e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(4);
    carriers(4, 64);
    dl = sparse(dl_full(1, 14, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 4), 4);
    vif.lu_mode = 1;
    vif.dl_ready_pct = 90;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 48);
    // carrier 0 moves to a free region; the period collected under the old base still drains from it
    reg_write1(R_CARRIER_CFG + 0, {1'b1, 6'h0, 9'd256});
    wait_frames(40);
    wait_acks();
    if (vif.tst_mbist_done || vif.tst_mbist_fail) m.fail("MBIST outputs high before a session");

    // session
    #(real'($urandom_range(3000)));
    t_s = $realtime;
    m.quiet_ul = 1;
    m.quiet_dl = 1;
    m.quiet_ldl = 1;
    m.core_reset(t_s);
    m.ul_mon_reset();
    m.dl_mon_reset();
    vif.mbist_active = 1;
    vif.tready_low_until = t_s + 20.0 * vif.per_core;
    vif.rq_mbist = 1;
    apply();
    t_s = $realtime;
    c_s = vif.core_cycles;
    c_d = -1;
    fork
      begin
        @(posedge vif.tst_mbist_done);
        c_d = vif.core_cycles;
      end
    join_none
    while (!vif.tst_mbist_done) begin
      @(posedge vif.clk_core);
      if (vif.tst_mbist_fail) m.fail("tst_mbist_fail during the session");
      if ($realtime - t_s > 800.0e3) begin
        m.fail("tst_mbist_done never rises");
        bench_end();
      end
    end
    t_d = $realtime;
    m.note($sformatf("MBIST session took %0.1f us", (t_d - t_s) / 1000.0));
    // the start pin moves at a falling clk_core edge, so its synchronizer leaves no doubt
    wait (c_d >= 0);
    if (c_d - c_s != MBIST_CYCLES)
      m.fail($sformatf("MBIST session of %0d clk_core cycles from the start edge to tst_mbist_done, %0d expected", c_d - c_s, MBIST_CYCLES));
    repeat (40) begin
      @(posedge vif.clk_core);
      if (!vif.tst_mbist_done) m.fail("tst_mbist_done falls while tst_mbist_start is high");
    end
    if (vif.tst_mbist_fail) m.fail("tst_mbist_fail set without a defect");
    vif.rq_mbist = 0;
    apply();
    t_f = $realtime;
    repeat (20) @(posedge vif.clk_core);
    if (vif.tst_mbist_done) m.fail("tst_mbist_done still high after tst_mbist_start fell");
    if (vif.tst_mbist_fail) m.fail("tst_mbist_fail set after the session");
    vif.mbist_active = 0;
    vif.tready_low_until = t_f + 330.0 * vif.per_core;
    m.engine_restart(t_d, t_f);
    m.dn_restart(t_d, t_f);
    m.ul_zero_check = 1;
    m.dl_zero_check = 1;
    m.ul_mon_reset();
    m.dl_mon_reset();

    // first access, then inactive tables while samples are offered
    wait_engine();
    reg_expect(R_ID, 16'hADD0, "first access after MBIST");
    wait_dn_sync();
    program_offset();
    carriers(4, 64);
    for (int c = 0; c < 4; c++) lu_extra[c] = 6;
    wait_frames(3 * 16 + 4);
    if (m.loc_accepted < 20) m.fail("no local samples offered after MBIST");
    for (int c = 0; c < 4; c++) lu_extra[c] = 0;
    dl = sparse(dl_full(2, 12, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 2, 12, 4), 4);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 64);
    if (vif.tst_mbist_done || vif.tst_mbist_fail) m.fail("MBIST outputs high after the session");
  endtask

  // a WRITE_REG with one bit flipped in one field; field 0 is the packet marker
  function automatic adm_packet corrupt(int hop, int field);
    adm_packet p;
    bit [15:0] d[$];
    bit ok;
    int w;
    int b;
    do begin
      d.delete();
      d.push_back(16'($urandom()));
      p = m.pkt_write_reg(hop, R_UL_COPY0 + 3, d);
      case (field)
        0: begin w = 0; b = 12 + $urandom_range(3); end
        1: begin w = 0; b = 8 + $urandom_range(3); end
        2: begin w = 0; b = 4 + $urandom_range(3); end
        3: begin w = 0; b = $urandom_range(3); end
        4: begin w = 1; b = 15; end
        5: begin w = 1; b = 10 + $urandom_range(4); end
        6: begin w = 1; b = $urandom_range(9); end
        7: begin w = 2; b = $urandom_range(15); end
        default: begin w = 3; b = $urandom_range(15); end
      endcase
      p.w[w][b] = ~p.w[w][b];
      ok = 1;
      for (int i = 1; i < p.w.size(); i++) if (p.w[i][15:12] == 4'hA) ok = 0;
    end while (!ok);
    if (field == 0) p.kind = 1;
    p.gap = 20;
    return p;
  endfunction

  // a UL_OFFSET write in sync renumbers the upstream TX frames, whose monitor
  // starts over once the frames after the jump are labelled
  task automatic ul_offset_write(int offset);
    adm_packet p;
    p = m.pkt_write_reg(0, R_UL_OFFSET, '{offset[15:0]});
    m.ack_drop_ok = 1;
    m.send_up(p);
    wait_sender_idle();
    wait_frames(2);
    m.quiet_ul = 1;
    m.ul_mon_reset();
    wait_frames(4);
    m.ack_settle();
    m.ack_drop_ok = 0;
    m.quiet_ul = 0;
    m.ul_mon_reset();
    m.ulf_delay_ref = -1;
    while (!m.ulm_lab) @(posedge vif.clk_up);
  endtask

  task automatic test_config();
    adm_table dl;
    adm_table ul;
    adm_packet p;
    adm_packet ps[$];
    adm_ack_exp e;
    bit [15:0] d[$];
    bit [15:0] v;
    int target;
    int u_sw;
    int h;
    int uc;
    vif.t_limit = 2.4e6;
    power_on(133, 226, $urandom_range(149), 236);
    bring_up(3);
    carriers(4, 64);
    vif.lu_mode = 1;

    // every carrier's configuration written in one packet and read back
    d.delete();
    for (int i = 0; i < 12; i++) d.push_back(i < 4 ? {1'b1, 6'h0, 9'(i * 64)} : {1'b1, 6'h0, 9'(256 + 17 * i)});
    reg_write(R_CARRIER_CFG, d);
    for (int i = 0; i < 12; i++) reg_read(R_CARRIER_CFG + i, v);
    d.delete();
    for (int i = 4; i < 12; i++) d.push_back(16'h0000);
    reg_write(R_CARRIER_CFG + 4, d);

    // map edges
    reg_read(R_CARRIER_CFG + 11, v);
    xfer(m.pkt_read_reg(0, R_CARRIER_CFG + 12), e);
    xfer(m.pkt_read_reg(0, R_CARRIER_SIZE + 12), e);
    xfer(m.pkt_read_reg(0, R_CARRIER_FLAGS + 12), e);
    xfer(m.pkt_read_reg(0, R_CARRIER_CFG + 24), e);
    xfer(m.pkt_read_reg(0, R_CARRIER_FLAGS + 31), e);
    xfer(m.pkt_nop(0, 0), e);
    xfer(m.pkt_read_reg(0, 'h016), e);
    xfer(m.pkt_read_reg(0, 'h150), e);
    d = '{16'h1234};
    reg_write(R_CARRIER_SIZE + 24, d, 2);
    reg_write(R_CARRIER_FLAGS + 12, d, 2);
    d = '{16'h8040, 16'h8080};
    reg_write(R_CARRIER_CFG + 11, d, 2);
    d = '{16'h1234};
    reg_write(R_ID, d, 2);
    d = '{16'h00F0, 16'h0F00, 16'h0001};
    reg_write(R_UL_COPY0 + 2, d, 2);
    reg_read(R_UL_COPY0 + 2, v);
    reg_write1(R_VS_RANGE, 16'h3F08);
    reg_expect(R_VS_RANGE, 16'h3F10, "VS_FIRST written below 16");
    d = '{16'h1};
    xfer(m.pkt_write_table(0, 'h300, d), e);
    xfer(m.pkt_write_table(0, 'h0F8, d), e);

    // one bit error in every field, for this radio and the next
    for (int hop = 0; hop < 2; hop++)
      for (int f = 0; f < 9; f++) m.send_up(corrupt(hop, f));
    d.delete();
    p = make_packet(0, 5, 0, cmd_word1(0, m.new_seq(), 1), d);
    m.send_up(p);
    p = make_packet(0, 15, 0, cmd_word1(0, m.new_seq(), 1), d);
    m.send_up(p);
    wait_sender_idle();
    wait_frames(4);
    reg_read(R_CRC_ERRORS, v);
    reg_read(R_UL_COPY0 + 3, v);
    reg_write1(R_UL_COPY0 + 3, 16'h5A3C);
    reg_read(R_UL_COPY0 + 3, v);

    // forwarding and answers from further down the chain
    d = '{16'h0123, 16'h4567};
    m.send_up(m.pkt_write_reg(1, R_DL_COPY0, d));
    m.send_up(m.pkt_read_reg(2, 'h033));
    wait_acks();
    wait_x(20);
    m.send_up(m.pkt_nop(1, 0));
    m.send_up(m.pkt_nop(3, 1));
    wait_acks();
    reg_read(R_FWD_DROPS, v);
    wait_x(90);
    d.delete();
    for (int i = 0; i < 16; i++) d.push_back(16'($urandom()));
    m.send_up(m.pkt_write_table(4, 'h120, d));
    // from downstream: a bad CRC and a packet that is no acknowledgement
    d.delete();
    p = make_packet(0, OP_ACK, 0, 16'h0400, d);
    p.w[1][3] = ~p.w[1][3];
    m.dn_pq.push_back(p);
    d = '{16'h1};
    p = make_packet(0, OP_WRITE_REG, 0, 16'h0400, d);
    m.dn_pq.push_back(p);
    d = '{16'h5A5A, 16'hA5A5};
    p = make_packet(0, OP_ACK_READ, 1, 16'h0400, d);
    m.dn_pq.push_back(p);
    wait_acks();
    wait_frames(8);
    reg_read(R_CRC_ERRORS, v);

    // acknowledgement queue full: answers are longer than requests, and the next radio adds its own
    m.ack_drop_ok = 1;
    for (int i = 0; i < 12; i++) begin
      p = m.pkt_read_reg(0, R_ID);
      p.gap = 0;
      m.send_up(p);
    end
    d.delete();
    for (int i = 0; i < 10; i++) begin
      p = make_packet(0, OP_ACK, 0, {1'b0, 5'(i), 2'b00, 8'h0}, d);
      p.gap = 0;
      p.id = m.next_id++;
      m.dn_pq.push_back(p);
    end
    wait_sender_idle();
    while (m.dn_pq.size() > 0) @(posedge vif.clk_up);
    wait_frames(80);
    m.ack_settle();
    m.ack_drop_ok = 0;
    m.cnt[R_ACK_DROPS] = m.ack_dropped;
    m.note($sformatf("%0d acknowledgements dropped with the queue full", m.ack_dropped));
    if (m.ack_dropped == 0) m.fail("acknowledgement queue never full");
    reg_read(R_ACK_DROPS, v);
    reg_write1(R_ACK_DROPS, 0);
    reg_read(R_ACK_DROPS, v);

    // UL_OFFSET 40 renumbers the upstream TX frames
    ul_offset_write(40);
    reg_read(R_UL_OFFSET, v);

    // commit at RX frame 20: both tables swap at one target, the uplink one 40 frames later
    dl = sparse(dl_full(1, 14, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 4), 4);
    load_tables(dl, ul);
    wait_sender_idle();
    wait_x(17);
    h = m.hfn_of(m.up_u);
    if (h != 149) m.note($sformatf("commit in HFN %0d, the wrap of the target is not covered", h));
    xfer(m.pkt_nop(0, 1), e);
    uc = m.commit_u;
    if (m.x_of(uc) != 20) m.fail($sformatf("bench: commit completed in X %0d", m.x_of(uc)));
    u_sw = m.dl_swap_u[$];
    if (e != null && e.got_hfn != m.hfn_of(u_sw)) m.fail("commit acknowledgement HFN");
    dl = sparse(dl_full(2, 12, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 2, 12, 4), 4);
    d.delete();
    for (int i = 0; i < 16; i++) d.push_back(dl.e[i]);
    reg_read(R_STATUS, v);
    if (v[5:4] != 2'b11) m.fail($sformatf("STATUS %04h after a commit, busy and pending expected", v));
    xfer(m.pkt_write_table(0, 'h100, d), e);
    xfer(m.pkt_nop(0, 1), e);
    wait_until_u(u_sw + 17);
    xfer(m.pkt_write_table(0, 'h200, d), e);
    reg_read(R_STATUS, v);
    if (v[5:4] == 2'b00) m.fail($sformatf("STATUS %04h during the uplink catch-up, busy expected", v));
    wait_until_u(u_sw + 76);
    reg_read(R_STATUS, v);
    if (v[5:4] != 2'b00) m.fail($sformatf("STATUS %04h after both copies", v));
    reg_read(R_SWAP_HFN, v);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 56 + 32);

    // after a core reset nothing is forwarded, dropped or summed until new tables are committed
    do_reset(1, 0, 0, 400.0);
    vif.lu_mode = 1;
    bring_up(3);
    carriers(4, 64);
    for (int c = 0; c < 4; c++) lu_extra[c] = 5;
    wait_frames(40);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    for (int c = 0; c < 4; c++) lu_extra[c] = 0;
    dl = sparse(dl_full(1, 13, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 12, 4), 4);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 48);
    reg_read(R_CRC_ERRORS, v);

    // a read can carry the commit flag; a second one before the swap is busy
    wait_not_busy();
    wait_sender_idle();
    while (m.x_of(m.up_u) < 16 || m.x_of(m.up_u) > 200) @(posedge vif.clk_up);
    d.delete();
    for (int i = 0; i < 2; i++) begin
      p = make_packet(0, OP_READ_REG, 0, cmd_word1(1, m.new_seq(), R_DL_DELAY), d);
      p.id = m.next_id++;
      xfer(p, e);
      if (e != null && e.got_status != i) m.fail($sformatf("READ_REG with commit %0d: status %0d", i, e.got_status));
    end
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 24);
  endtask

  task automatic test_table_load();
    adm_table dl;
    adm_table ul;
    adm_packet ps[$];
    adm_packet p;
    bit [15:0] d[$];
    int u0;
    int u1;
    int u_sw;
    vif.t_limit = 1.5e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(8);
    carriers(12, 32);
    reg_write1(R_VS_RANGE, 16'h2310);
    m.snd_vs_last = 35;
    reg_read(R_VS_RANGE, d[0]);
    dl = dl_full(1, 14, 0, 12, 1);
    ul = ul_full(1, 1, 1, 13, 12);
    vif.lu_mode = 1;
    wait_x(10);
    u0 = m.up_u;
    for (int tb = 0; tb < 2; tb++)
      for (int b = 0; b < 16; b++) begin
        d.delete();
        for (int i = 0; i < 16; i++) d.push_back(tb == 0 ? dl.e[b * 16 + i] : ul.e[b * 16 + i]);
        p = m.pkt_write_table(0, (tb == 0 ? 'h100 : 'h200) + b * 16, d, tb == 1 && b == 15);
        p.gap = 0;
        ps.push_back(p);
        m.send_up(p);
      end
    wait_sender_idle();
    u1 = m.up_last_crc_u;
    m.note($sformatf("512 entries and the commit sent in %0d basic frames (%0.2f hyperframes) at VS 16 to 35",
                     u1 - u0, real'(u1 - u0) / 256.0));
    if (u1 - u0 > 8 * 256) m.fail("full tables do not load within 8 hyperframes");
    wait_acks();
    foreach (ps[i]) if (m.acks[ps[i].id].got_status != 0) m.fail("table write not accepted");
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 56);
  endtask

  // release the reset just before the clock edge that presents the K28.5 word
  task automatic reset_before_k(bit rc, bit ru, bit rd, real len);
    real t_rel;
    int k;
    if (rd && !ru && !rc) begin
      k = m.dn_next_k($realtime + 3000.0);
      t_rel = m.dn_time(k) - 0.2;
    end else begin
      k = m.up_next_k($realtime + 3000.0);
      t_rel = m.up_time(k) - 0.2;
    end
    #(t_rel - len - $realtime);
    do_reset(rc, ru, rd, len);
  endtask

  task automatic test_resets();
    adm_table dl;
    adm_table ul;
    adm_packet p;
    int target;
    int u_sw;
    bit [15:0] d[$];
    bit [15:0] v;
    int n0;
    real d0;
    vif.t_limit = 2.8e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(4);
    d = '{16'b1011_0110_1011_1010, 16'h0, 16'h0, 16'h0, 16'b0110_1001_0110_1010};
    reg_write(R_DL_COPY0, d);
    carriers(8, 32);
    dl = sparse(dl_full(1, 14, 0, 8, 1), 6);
    ul = sparse(ul_full(1, 1, 1, 13, 8), 6);
    vif.lu_mode = 1;
    vif.dl_ready_pct = 90;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    set_dl_delay(5);
    wait_frames(40);
    // a forwarded packet and its answer before the downstream reset, which must not come again
    m.send_up(m.pkt_read_reg(1, 'h021));
    wait_acks();
    dl_fill_check("before resets");

    // a raise in sync waits for the next framer start, here an upstream relock
    dl_delay_live(15);
    d0 = m.dl_delay_last;
    reset_before_k(0, 1, 0, 400.0);
    wait_engine();
    dl_delay_restart(d0, 5, "after rst_up_n with DL_DELAY 15");
    wait_frames(20);

    // downstream alone: summed slots carry local samples only until the relock,
    // and a packet that starts at X 240 is cut by the loss of sync
    while (m.x_of(m.dn_v) != 239) @(posedge vif.clk_dn);
    d.delete();
    for (int i = 0; i < 16; i++) d.push_back(16'(i * 16'h1111));
    p = make_packet(0, OP_WRITE_TABLE, 15, 16'h0100, d);
    p.gap = 0;
    p.kind = 2;
    m.dn_pq.push_back(p);
    d0 = m.dl_delay_last;
    reset_before_k(0, 0, 1, 400.0);
    wait_dn_sync();
    dl_delay_restart(d0, 15, "after rst_dn_n");
    wait_frames(64);
    reg_read(R_CRC_ERRORS, v);

    // a lower value in sync likewise; below 2 the copies come from the previous
    // hyperframe once the upstream relock applies it
    dl_delay_live(1);
    d0 = m.dl_delay_last;
    reset_before_k(0, 1, 0, 400.0);
    wait_engine();
    dl_delay_restart(d0, 15, "after rst_up_n with DL_DELAY 1");
    wait_frames(64);

    // core alone, with a local sample offered from the first cycle after the release
    vif.lu_mode = 0;
    wait_frames(3);
    n0 = m.cnt[R_TDEST_DROPS];
    d0 = m.dl_delay_last;
    fork
      begin
        reset_before_k(1, 0, 0, 400.0);
      end
      begin
        @(negedge vif.rst_core_n);
        @(posedge vif.rst_core_n);
        vif.lu_first_cycle_valid = 2;
        @(posedge vif.clk_core);
        while (!(vif.loc_ul_tvalid && vif.loc_ul_tready)) @(posedge vif.clk_core);
        vif.lu_first_cycle_valid = 0;
      end
    join
    wait_engine();
    reg_expect(R_VS_RANGE, 16'h3F10, "VS_RANGE after core reset");
    reg_expect(R_DL_DELAY, 16'h0004, "DL_DELAY after core reset");
    reg_expect(R_DL_COPY0, 16'h0000, "DL_COPY0 after core reset");
    reg_read(R_TDEST_DROPS, v);
    if (v != 1) m.fail($sformatf("TDEST_DROPS %0d after the sample offered at the reset release", v));
    wait_dn_sync();
    program_offset();
    dl_delay_restart(d0, 1, "after rst_core_n");
    carriers(8, 32);
    vif.lu_mode = 1;
    for (int c = 0; c < 8; c++) lu_extra[c] = 4;
    wait_frames(40);
    for (int c = 0; c < 8; c++) lu_extra[c] = 0;
    dl = sparse(dl_full(1, 14, 0, 8, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 8), 4);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 48);
  endtask

  task automatic test_reset_sweep();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    int kinds[12];
    int w;
    int x;
    int u;
    bit [15:0] v;
    vif.t_limit = 3.6e6;
    kinds = '{1, 2, 4, 7, 3, 5, 2, 1, 4, 6, 3, 7};
    power_on($urandom_range(149), 226, $urandom_range(149), 236, 300.0);
    bring_up(4);
    carriers(4, 64);
    dl = sparse(dl_full(1, 14, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 4), 4);
    vif.lu_mode = 1;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    wait_acks();

    // minimum-length resets at a new phase against the word clocks each time
    vif.lu_mode = 0;
    for (int i = 0; i < 12; i++) begin
      w = i % 16;
      @(posedge vif.clk_up);
      while (m.up_n % 16 != w) @(posedge vif.clk_up);
      #(real'(i) * vif.per_core / 12.0 + real'(i % 3) * vif.per_up / 3.0);
      do_reset(kinds[i][2], kinds[i][1], kinds[i][0], 300.0);
      #(real'($urandom_range(6000, 2000)));
    end
    vif.lu_mode = 1;
    bring_up(4);
    carriers(4, 64);
    dl = sparse(dl_full(1, 14, 0, 4, 1), 4);
    ul = sparse(ul_full(1, 1, 1, 13, 4), 4);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 48);

    // every slot dropped, two a frame to each of 8 carriers, and rst_up_n while the
    // core reads a frame, half of the time in the first period of a hyperframe:
    // loc_dl sends only slots that came in, the cut period drains at the first
    // period start after the relock, and the first period then drains its own drops
    vif.lu_mode = 0;
    carriers(8, 32);
    dl = new;
    for (int i = 0; i < 256; i++) dl.e[i] = dl_entry(0, 1, 0, 0, (i / 16) % 8);
    ul = new;
    wait_not_busy();
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    for (int c = 0; c < 8; c++) reg_write1(R_CARRIER_FLAGS + c, 16'hF);
    m.ldl_follow = 1;
    for (int i = 0; i < 8; i++) begin
      x = i % 2 == 1 ? $urandom_range(14, 2) : 16 * $urandom_range(12, 1) + $urandom_range(14, 2);
      u = m.up_u + 8;
      while (m.x_of(u) != x) u++;
      wait_until_u(u);
      #(m.up_time(u) + 15.0 * vif.per_up + real'($urandom_range(18, 3)) * vif.per_core - $realtime);
      do_reset(0, 1, 0, 300.0);
      wait_engine();
      wait_until_u(m.eng_first + 40);
    end
    for (int c = 0; c < 8; c++) begin
      reg_read(R_CARRIER_FLAGS + c, v);
      if (v[0]) m.fail($sformatf("carrier %0d flags %h after the relocks, no drop_overflow expected", c, v[3:0]));
    end
    if (m.ldl_cut_seen == 0) m.fail("no drain of a cut period seen");
  endtask

  // the next four hyperframe starts of one port as missing, present, missing,
  // missing, or only the last two: the present one clears the miss, the second
  // of two in a row loses sync
  task automatic k_loss(bit up, bit clear_first = 1);
    int k;
    real tl;
    bit plan[$];
    if (clear_first) plan = '{1, 0, 1, 1};
    else plan = '{1, 1};
    if (up) begin
      while (m.x_of(m.up_u) < 16 || m.x_of(m.up_u) > 200) @(posedge vif.clk_up);
      k = m.up_next_k($realtime) + (plan.size() - 1) * 256;
      m.up_k_plan = plan;
      wait_until_u(k);
      tl = m.up_time(k) + 100.0;
      #(tl - $realtime);
      m.quiet_ul = 1;
      m.quiet_dl = 1;
      m.quiet_ldl = 1;
      m.ul_mon_reset();
      m.dl_mon_reset();
      m.engine_stop(tl, 0);
      // core frames stop, so the downstream port hunts again as well
      m.dn_loss(tl);
      // both TX FIFOs run empty before the ports send zeros
      #(8.0 * 16.0 * vif.per_up);
      m.engine_relock(k);
      m.dn_restart(tl, m.up_time(k + 256));
      m.ul_mon_reset();
      m.ul_zero_check = 1;
      // the frame that lost sync still leaves downstream with its K28.5, so the
      // downstream monitor starts over only once that port has run empty
      m.dl_mon_reset();
    end else begin
      while (m.x_of(m.dn_v) < 16 || m.x_of(m.dn_v) > 200) @(posedge vif.clk_dn);
      k = m.dn_next_k($realtime) + (plan.size() - 1) * 256;
      m.dn_k_plan = plan;
      while (m.dn_v < k) @(posedge vif.clk_dn);
      tl = m.dn_time(k) + 100.0;
      #(tl - $realtime);
      m.dn_loss(tl);
      m.dn_restart(tl, tl);
    end
    if (clear_first) m.note($sformatf("%s K28.5 missing at three of four hyperframe starts", up ? "upstream" : "downstream"));
    else m.note($sformatf("%s K28.5 missing at two hyperframe starts in a row", up ? "upstream" : "downstream"));
  endtask

  task automatic test_relock();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    int g0;
    int n0;
    real t;
    real d0;
    bit [15:0] d[$];
    bit [15:0] v;
    vif.t_limit = 4.5e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(4);
    d = '{16'b1111_0110_1011_1010, 16'hFFFF, 16'h0, 16'h0, 16'b1110_1001_0111_1010, 16'hFFFF, 16'h0, 16'h8000};
    reg_write(R_DL_COPY0, d);
    carriers(4, 64);
    dl = sparse(dl_full(1, 14, 0, 4, 1), 6);
    ul = ul_cover(0, 4);
    for (int i = 0; i < 256; i++) if (i % 3 == 0) ul.e[i][14] = 1;
    vif.lu_mode = 1;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 300);
    dl_fill_check("first lock");
    for (int r = 0; r < 2; r++) begin
      #(real'($urandom_range(60000)));
      do_reset(0, 0, 1, 300.0 + real'($urandom_range(500)));
      wait_dn_sync();
      dl_fill_check($sformatf("downstream relock %0d", r + 1));
      t = $realtime;
      reg_read(R_DN_RX_ARRIVAL, v);
      m.arrival_check(v[4:0], t, $realtime, $sformatf("downstream relock %0d", r + 1));
      m.note($sformatf("DN_RX_ARRIVAL %0d after the relock, DN_RX_OFFSET %0d", v[4:0], m.off_reg));
      wait_frames(40);
    end
    for (int r = 0; r < 1; r++) begin
      #(real'($urandom_range(60000)));
      // written in sync, taken at the relock
      reg_write1(R_DL_DELAY, 16'd1);
      d0 = m.dl_delay_last;
      do_reset(0, 1, 0, 300.0 + real'($urandom_range(500)));
      wait_engine();
      dl_delay_restart(d0, 4, $sformatf("upstream relock %0d", r + 1));
      wait_frames(64);
    end

    // missing K28.5 words
    k_loss(0);
    wait_dn_sync();
    wait_frames(40);
    k_loss(1);
    wait_engine();
    dl_fill_check("after upstream K28.5 loss");
    wait_frames(64);
    if (m.ulf_count < 20) m.fail("uplink forwarding delay measured too rarely");

    // clk_up stops for 80 clk_dn periods while the upstream port stays in sync: the
    // downstream TX port half runs empty after a whole frame, leaves out the rest of
    // the hyperframe and starts again with X = 0 at the fill it had
    while (m.x_of(m.up_u) < 40 || m.x_of(m.up_u) > 160) @(posedge vif.clk_up);
    g0 = m.dl_gaps;
    m.dl_gap_ok = 1;
    t = $realtime;
    hold_clock(1, 80.0 * vif.per_dn);
    m.dn_slip(t);
    m.ulf_delay_ref = -1;
    n0 = m.dl_k_count;
    while (m.dl_k_count < n0 + 1) @(posedge vif.clk_dn);
    m.dl_gap_ok = 0;
    if (m.dl_gaps != g0 + 1)
      m.fail($sformatf("downstream TX runs empty %0d times after clk_up stopped, once expected", m.dl_gaps - g0));
    dl_fill_check("after clk_up stopped");
    wait_dn_sync();
    wait_frames(40);
    m.note($sformatf("upstream RX to TX %0.2f word cycles, uplink forwarding %0.3f ns", m.ul_delay_ref, m.ulf_delay_ref));

    // every slot dropped to carrier (s + f) mod 4, which fills each share, and two
    // K28.5 words missing in a row, twice: the frame of the second miss drops
    // nothing, and the period that it opened drains empty after the relock
    dl = new;
    for (int i = 0; i < 256; i++) dl.e[i] = dl_entry(0, 1, 0, 0, (i / 16 + i % 16) % 4);
    wait_not_busy();
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    m.ldl_follow = 1;
    for (int r = 0; r < 2; r++) begin
      k_loss(1, 0);
      wait_engine();
      wait_frames(40);
    end
  endtask

  task automatic test_carriers();
    adm_table dl;
    adm_table ul;
    int target;
    int u_sw;
    bit [15:0] c[$];
    bit [15:0] z[$];
    bit [15:0] v;
    int s;
    int longest;
    bit counting;
    vif.t_limit = 2.0e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(7);
    // 0 drop overflow, 1 drops, 2 disabled, 3 local overflow, 4 local underflow, 5 both ways exact
    c = '{{1'b1, 6'h0, 9'd0}, {1'b1, 6'h0, 9'd32}, {1'b0, 6'h0, 9'd96}, {1'b1, 6'h0, 9'd128},
          {1'b1, 6'h0, 9'd192}, {1'b1, 6'h0, 9'd256}};
    z = '{16'd16, 16'd64, 16'd32, 16'd32, 16'd32, 16'd64};
    reg_write(R_CARRIER_SIZE, z);
    reg_write(R_CARRIER_CFG, c);
    for (int i = 0; i < 6; i++) begin
      reg_read(R_CARRIER_CFG + i, v);
      reg_read(R_CARRIER_SIZE + i, v);
    end
    dl = sparse(dl_full(1, 14, 0, 4, 0), 10);
    ul = new;
    for (int f = 0; f < 16; f++)
      for (s = 0; s < 16; s++) begin
        if (s < 2) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, 0);
        else if (s < 4) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, 1);
        else if (s < 6) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, 2);
        else if (s < 10) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, 5);
        if (s < 2) ul.e[s * 16 + f] = ul_entry(0, 1, 0, 0, 2);
        else if (s < 4) ul.e[s * 16 + f] = ul_entry(0, 1, 0, 0, 3);
        else if (s < 6) ul.e[s * 16 + f] = ul_entry(0, 1, 0, 0, 4);
        else if (s < 10) ul.e[s * 16 + f] = ul_entry(0, 1, 0, 0, 5);
      end
    vif.lu_mode = 1;
    lu_extra[3] = 8;
    lu_short[4] = 8;
    lu_extra[2] = 4;
    lu_bad_dest = '{5'd2, 5'd11, 5'd24, 5'd27, 5'd31};
    vif.lu_bad_pct = 3;
    vif.dl_ready_pct = 55;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 64);
    for (int i = 0; i < 6; i++) reg_read(R_CARRIER_FLAGS + i, v);
    // the counter moves with every sample to a disabled carrier, so the source stops first
    vif.lu_bad_pct = 0;
    vif.lu_mode = 0;
    wait_frames(4);
    reg_read(R_TDEST_DROPS, v);
    vif.lu_mode = 1;
    if (v == 0) m.fail("no TDEST_DROPS counted");

    // a clean table, then the flags clear by writing ones
    lu_extra[3] = 0;
    lu_short[4] = 0;
    lu_extra[2] = 0;
    for (int i = 0; i < 256; i++) begin
      dl.e[i][14] = 0;
      ul.e[i] = 0;
    end
    for (int f = 0; f < 16; f++) begin
      dl.e[6 * 16 + f] = dl.e[6 * 16 + f] | dl_entry(0, 1, 0, 0, 1);
      ul.e[7 * 16 + f] = ul_entry(0, 1, 0, 0, 5);
    end
    wait_not_busy();
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 48);
    for (int i = 0; i < 6; i++) reg_write1(R_CARRIER_FLAGS + i, 16'hF);
    for (int i = 0; i < 6; i++) reg_read(R_CARRIER_FLAGS + i, v);

    // drain stalls past the next period start: drain_late for the carrier in progress and those after
    for (int f = 0; f < 16; f++)
      for (s = 0; s < 12; s++) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, s < 6 ? 9 : 11);
    reg_write1(R_CARRIER_CFG + 0, 16'h0000);
    reg_write1(R_CARRIER_CFG + 3, 16'h0000);
    reg_write1(R_CARRIER_CFG + 4, 16'h0000);
    z = '{16'd64, 16'd0, 16'd64};
    reg_write(R_CARRIER_SIZE + 9, z);
    c = '{{1'b1, 6'h0, 9'd352}, 16'h0000, {1'b1, 6'h0, 9'd416}};
    reg_write(R_CARRIER_CFG + 9, c);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    m.drain_late_ok = 1;
    wait_x(((m.x_of(m.up_u) / 16) + 1) * 16 % 256);
    #(16.0 * vif.per_up + 40.0 * vif.per_core);
    vif.force_low = 1;
    #(16.0 * 16.0 * vif.per_up);
    vif.force_low = 0;
    wait_frames(40);
    m.drain_late_ok = 0;
    if (m.drain_late_seen == 0) m.fail("no drain abandoned under back-pressure");
    for (int i = 0; i < 6; i++) reg_read(R_CARRIER_FLAGS + i, v);

    // drain_late on the carrier being sent and on every enabled carrier after it
    s = 0;
    while (s < 32 && !m.drain_late_sending[s]) s++;
    if (s == 32) m.fail("no carrier was being sent when the drain was abandoned");
    for (int i = s; i < m.num_carriers; i++)
      if (m.drain_late_sending[i] || m.carrier_en(i, m.up_u)) begin
        reg_read(R_CARRIER_FLAGS + i, v);
        if (!v[1]) m.fail($sformatf("carrier %0d flags %h after the abandoned drain, drain_late expected", i, v[3:0]));
      end

    // carrier 6 takes 160 drops in every period, first into a region of 160
    // entries, then of 144, where the last 16 of each period overflow
    for (int i = 0; i < 256; i++) begin
      dl.e[i][14] = 0;
      dl.e[i][6:2] = 0;
    end
    for (int f = 0; f < 16; f++)
      for (s = 0; s < 16; s++) dl.e[s * 16 + f] = dl.e[s * 16 + f] | dl_entry(0, 1, 0, 0, s < 2 ? 1 : s < 12 ? 6 : 5);
    reg_write1(R_CARRIER_SIZE + 6, 16'd160);
    reg_write1(R_CARRIER_CFG + 6, {1'b1, 6'h0, 9'd96});
    vif.dl_ready_pct = 95;
    longest = 0;
    counting = 1;
    fork
      begin
        int run;
        run = 0;
        while (counting) begin
          @(posedge vif.clk_core);
          if (vif.loc_dl_tvalid && vif.loc_dl_tready && vif.loc_dl_tdest == 5'd6) begin
            run++;
            if (vif.loc_dl_tlast) begin
              if (run > longest) longest = run;
              run = 0;
            end
          end
        end
      end
    join_none
    wait_not_busy();
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    reg_read(R_CARRIER_FLAGS + 6, v);
    if (v[0]) m.fail($sformatf("carrier 6 flags %h with 160 drops into 160 entries", v[3:0]));
    if (longest != 160) m.fail($sformatf("longest drain of carrier 6 is %0d samples, 160 expected", longest));
    reg_write1(R_CARRIER_SIZE + 6, 16'd144);
    wait_frames(40);
    counting = 0;
    reg_read(R_CARRIER_FLAGS + 6, v);
    if (!v[0]) m.fail($sformatf("carrier 6 flags %h with 160 drops into 144 entries, drop_overflow expected", v[3:0]));
  endtask

  task automatic test_stale();
    adm_table dl;
    adm_table ul;
    adm_ack_exp e;
    int target;
    int u_sw;
    int n0;
    int h;
    vif.t_limit = 1.7e6;
    power_on($urandom_range(149), 226, $urandom_range(149), 236);
    bring_up(4);

    // the baseband moves its BFN two hyperframes on
    m.up_bfn_step_u = (fdiv(m.up_u, 256) + 2) * 256;
    m.up_bfn_step = 'h5A5;

    dl = new;
    // slot 2 of frame 5 to slot 4 of frame 9, slot 6 of frame 1 to slot 1 of frame 13
    dl.e[2 * 16 + 5] = dl_entry(1, 0, 9, 4, 0);
    dl.e[6 * 16 + 1] = dl_entry(1, 0, 13, 1, 0);
    dl.e[9 * 16 + 0] = dl_entry(1, 0, 2, 7, 0);
    dl.e[12 * 16 + 7] = dl_entry(1, 0, 10, 0, 0);
    ul = new;
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    wait_until_u(u_sw + 40);
    wait_not_busy();
    // the source moves to slot 3 and the second entry goes
    dl.e[2 * 16 + 5] = 0;
    dl.e[3 * 16 + 5] = dl_entry(1, 0, 9, 4, 0);
    dl.e[6 * 16 + 1] = 0;
    // every uplink slot from a downstream slot, for the HFN steps below
    ul = ul_full(1, 0, 1, 13, 4);
    load_tables(dl, ul);
    commit(target);
    u_sw = m.dl_swap_u[$];
    n0 = m.dl_frames_checked;
    wait_until_u(u_sw + 16 + 7 * 16 + 8);
    if (m.dl_frames_checked - n0 < 7 * 16) m.fail("too few downstream frames checked after the change");

    // the baseband raises its HFN by 17 and two hyperframes later by 40; the uplink
    // table position follows X alone, so every slot of the frames after each load
    // still comes from its source
    h = (fdiv(m.up_u, 256) + 1) * 256;
    m.hfn_step_u.push_back(h);
    m.hfn_step_d.push_back(17);
    m.hfn_step_u.push_back(h + 512);
    m.hfn_step_d.push_back(40);
    n0 = m.ul_frames_checked;

    // one sample a cycle to a carrier outside the design saturates TDEST_DROPS
    vif.lu_mode = 3;
    repeat (66000) @(posedge vif.clk_core);
    vif.lu_mode = 0;
    repeat (4) @(posedge vif.clk_core);
    reg_expect(R_TDEST_DROPS, 16'hFFFF, "TDEST_DROPS after 66000 drops");
    reg_write1(R_TDEST_DROPS, 16'h1234);
    reg_expect(R_TDEST_DROPS, 16'h0000, "TDEST_DROPS after a write");

    if (m.up_u < m.up_bfn_step_u + 2 * 256) m.fail("the run ends before the BFN step has reached both TX ports");
    if (m.up_u < h + 512 + 160 || m.ul_frames_checked - n0 < 3 * 256)
      m.fail("the run ends before the uplink frames after both HFN steps are checked");

    // active uplink table all 0, then UL_OFFSET 65, which makes the TX frame after
    // a loaded HFN the X = 0 of that HFN
    ul = new;
    load_tables(dl, ul);
    commit(target);
    wait_not_busy();
    ul_offset_write(65);

    // every shadow entry from a downstream slot
    ul = ul_full(1, 0, 1, 13, 4);
    load_tables(dl, ul);
    wait_sender_idle();

    // the commit completes at X 18 and the same hyperframe's Z.64.0 steps the HFN by one
    // onto the target, which the downlink then skips, so the tables stay busy to the end
    wait_x(15);
    h = fdiv(m.up_u, 256) * 256;
    m.hfn_step_u.push_back(h);
    m.hfn_step_d.push_back(1);
    xfer(m.pkt_nop(0, 1), e);
    if (m.x_of(m.commit_u) != 18) m.fail($sformatf("bench: commit completed in X %0d", m.x_of(m.commit_u)));
    u_sw = m.ul_swap_u[$];
    if (u_sw != h) m.fail("bench: the uplink swap is not at the TX frame after the HFN load");
    n0 = m.ul_frames_checked;
    wait_until_u(u_sw + 65 + 24);
    if (m.ulm_u < u_sw + 16 || m.ul_frames_checked - n0 < 16)
      m.fail("the run ends before the uplink frames after the swap are checked");
  endtask

  // slips

  function automatic real low_phase(real p);
    longint ps;
    ps = longint'(p * 1000.0);
    return real'(ps - ps / 2) / 1000.0;
  endfunction

  // clock 0 core, 1 up, 2 dn stops for ns: its next low phase is stretched
  task automatic hold_clock(int which, real ns);
    real nominal;
    if (which == 0) begin
      nominal = vif.per_core;
      @(posedge vif.clk_core);
      vif.per_core = 2.0 * (low_phase(nominal) + ns);
      @(negedge vif.clk_core);
      vif.per_core = nominal;
    end else if (which == 1) begin
      nominal = vif.per_up;
      @(posedge vif.clk_up);
      vif.per_up = 2.0 * (low_phase(nominal) + ns);
      @(negedge vif.clk_up);
      vif.per_up = nominal;
      m.port_hold(1, $realtime, ns);
    end else begin
      nominal = vif.per_dn;
      @(posedge vif.clk_dn);
      vif.per_dn = 2.0 * (low_phase(nominal) + ns);
      @(negedge vif.clk_dn);
      vif.per_dn = nominal;
      m.port_hold(0, $realtime, ns);
    end
  endtask

  // word w of upstream RX frame u has just been driven
  task automatic at_word(int u, int w);
    wait_until_u(u);
    while (m.up_u != u || m.up_n % 16 != (w + 1) % 16) @(posedge vif.clk_up);
  endtask

  // clk_dn stops for five frames while the core writes: the downstream TX FIFO
  // fills, and its port half sends the 32 words it holds and then zeros. At word 3
  // the FIFO holds 3 words or more, which bridge its pointer synchronizer when
  // the clock comes back, so the 32 words leave without a gap.
  task automatic dn_tx_slip(int u, bit timed);
    at_word(u, 3);
    m.dn_unjudged($realtime);
    hold_clock(2, 5.0 * 8.0 * vif.per_dn);
    m.dl_cut_after(33, timed ? m.dl_delay_last : -1.0, $realtime);
  endtask

  // the core stops for ns while clk_up runs, so the upstream TX FIFO runs empty;
  // with dn set clk_dn stops for one downstream frame, which covers the core stop
  // and moves the downstream frames by a whole frame
  task automatic core_hold(real ns, bit dn, int tries, bit must);
    m.quiet_ul = 1;
    m.ul_mon_reset();
    m.ul_zero_check = 0;
    fork
      hold_clock(0, ns);
      if (dn) hold_clock(2, 8.0 * vif.per_dn);
    join
    #(ns);
    m.ul_underflow($realtime, tries, must);
  endtask

  // FIFO_SLIPS, after a write of clear when that is 0 or more; the model knows the value
  task automatic slips_read(string what, int clear = -1);
    adm_packet p[$];
    bit [15:0] d[$];
    real t0;
    if (clear >= 0) begin
      d.push_back(16'(clear));
      p.push_back(m.pkt_write_reg(0, R_FIFO_SLIPS, d));
    end
    p.push_back(m.pkt_read_reg(0, R_FIFO_SLIPS));
    t0 = $realtime;
    foreach (p[i]) m.send_up(p[i]);
    foreach (p[i])
      while (!m.ack_done(p[i].id)) begin
        @(posedge vif.clk_up);
        if ($realtime - t0 > 400.0e3) begin
          m.fail($sformatf("no acknowledgement for FIFO_SLIPS %s", what));
          bench_end();
        end
      end
    m.note($sformatf("FIFO_SLIPS %h %s", m.acks[p[$].id].got_data, what));
  endtask

  task automatic test_slip();
    adm_table dl;
    adm_table ul;
    adm_packet ps[$];
    bit [15:0] d[$];
    bit [15:0] v;
    int h;
    int u;
    int k;
    int k0;
    real t;
    real tl;
    real tr;
    real ref0;
    vif.t_limit = 1.3e6;
    // downstream hyperframes start near upstream X 150
    power_on($urandom_range(149), 226, $urandom_range(149), 76);
    wait_engine();
    wait_dn_sync();
    program_offset();

    // copies, the downstream TX pin delay and small tables in one burst, committed
    // by the last table packet so that the tables swap at the next hyperframe
    d = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    ps.push_back(m.pkt_write_reg(0, R_DL_COPY0, d));
    ps.push_back(m.pkt_read_reg(0, R_DN_TX_FILL));
    // upstream slots 0 and 1 to two downstream slots of each frame, uplink slot 0 from downstream
    dl = new;
    for (int f = 0; f < 16; f++)
      for (int s = 0; s < 2; s++) dl.e[s * 16 + f] = dl_entry(1, 0, (f + 2 + s) % 16, (2 * s + f) % 8, 0);
    ul = sparse(ul_full(1, 0, 7, 9, 4), 1);
    for (int b = 0; b < 3; b++) begin
      d.delete();
      for (int i = 0; i < 16; i++) d.push_back(b < 2 ? dl.e[b * 16 + i] : ul.e[i]);
      ps.push_back(m.pkt_write_table(0, b < 2 ? 'h100 + b * 16 : 'h200, d, b == 2));
    end
    ps.push_back(m.pkt_read_reg(0, R_FIFO_SLIPS));
    foreach (ps[i]) begin
      ps[i].gap = 0;
      m.send_up(ps[i]);
    end
    foreach (ps[i]) begin
      while (!m.ack_done(ps[i].id)) @(posedge vif.clk_up);
      if (m.acks[ps[i].id].got_status != 0) m.fail($sformatf("packet %0d of the start refused", i));
    end
    m.dl_delay_ref = m.dl_delay_last - real'(m.acks[ps[1].id].got_data[5:0]) * vif.per_dn;
    h = m.dl_swap_u[$];

    // downstream TX
    dn_tx_slip(h + 24, 1);
    while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
    slips_read("after the downstream TX slip");
    slips_read("after a write of the other bits", 'h7);
    slips_read("after a write of bit 3", 'h8);

    // downstream RX: core frames stop with clk_up while clk_dn runs
    at_word(h + 100, 3);
    t = $realtime;
    hold_clock(1, 5.0 * 16.0 * vif.per_up);
    m.dn_slip(t);
    #(5.0 * 16.0 * vif.per_up);
    slips_read("after the downstream RX slip");
    slips_read("after a write of bit 1", 'h2);
    dl_fill_check("after the downstream TX slip");

    // the second downstream hyperframe start after the slip
    while (m.dn_sync_at($realtime - 2000.0) != 0) @(posedge vif.clk_up);
    reg_read(R_STATUS, v);
    if (v[1:0] != 2'b01) m.fail($sformatf("STATUS %04h after the downstream RX slip, upstream in sync and downstream out expected", v));
    else m.note("STATUS shows the downstream port out of sync after the slip");

    // upstream TX: the TX FIFO runs empty after 11 words and the RX FIFO fills
    // after 16, for a stop from word 5
    at_word(h + 256 + 180, 5);
    // after a wrong restart the acknowledgements come again from the next
    // hyperframe on, at the delay the port half took
    ref0 = m.ul_delay_ref;
    m.ul_relearn = 1;
    core_hold(13.0 * vif.per_up, 1, 1, 1);
    wait_until_u(h + 512 + 4);
    while (m.quiet_ul) @(posedge vif.clk_up);
    m.ack_settle();
    slips_read("after the upstream TX underflow");
    slips_read("after a write of bit 2", 'h4);

    // downstream TX again, so that the core can stop while that port half waits;
    // the upstream RX slip moves the core frames, so the restart time is not judged
    u = h + 512 + 140;
    while (u < m.up_u + 4) u += 256;
    dn_tx_slip(u, 0);
    while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
    slips_read("after the second downstream TX slip");
    slips_read("after a write of bit 3", 'h8);
    // the upstream slips still fall before the next hyperframe start
    if (u + 30 < m.up_u + 2) u = m.up_u - 28;

    // upstream RX and TX, from word 1, where the RX FIFO holds the most; the core
    // frames that follow are late by the words lost, so the TX port half may wait
    // until the loss of sync
    at_word(u + 30, 1);
    k = m.up_slip($realtime);
    core_hold(400.0, 0, 2, 0);

    // both ports lose sync and relock
    tl = m.up_time(k) + 100.0;
    #(tl - $realtime);
    m.quiet_ul = 1;
    m.quiet_dl = 1;
    m.quiet_ldl = 1;
    m.ul_mon_reset();
    m.dl_mon_reset();
    m.engine_stop(tl, 0);
    m.dn_loss(tl);
    if (m.ul_relearn) begin
      m.ul_delay_ref = ref0;
      m.ul_relearn = 0;
    end
    // port resets while both ports hunt set no bit
    #(4.0 * 16.0 * vif.per_up);
    vif.rq_up_n = 0;
    vif.rq_dn_n = 0;
    apply();
    #(400.0);
    vif.rq_up_n = 1;
    vif.rq_dn_n = 1;
    apply();
    m.note("reset up dn for 400 ns");
    #(tl + 8.0 * 16.0 * vif.per_up - $realtime);
    tr = $realtime;
    m.engine_restart(tr, tr);
    m.dn_restart(tl, m.up_time(k + 256));
    m.ul_mon_reset();
    m.ul_zero_check = 1;
    m.dl_mon_reset();
    // the downstream frames that feed each uplink slot moved with the holds
    m.ulf_delay_ref = -1;
    wait_engine();
    wait_dn_sync();
    k0 = m.dmap_k;
    t = $realtime;
    reg_read(R_DN_RX_ARRIVAL, v);
    m.arrival_check(v[4:0], t, $realtime, "relock after the slips");
    m.dmap_set(v[4:0], m.off_reg, $realtime);
    if (m.dmap_k != k0) m.fail($sformatf("downstream frames read %0d frames from where the clock holds put them", m.dmap_k - k0));
    slips_read("after the upstream RX slip and the port resets");
    slips_read("after a write of bits 0 and 2", 'h5);
    // a downstream reset leaves the bit of a slip, a core reset clears it
    u = m.up_u + 2;
    while (m.x_of(u) < 16 || m.x_of(u) > 200) u++;
    dn_tx_slip(u, 0);
    while (m.dl_words < m.dl_cut_at) @(posedge vif.clk_dn);
    slips_read("after a third downstream TX slip");
    do_reset(0, 0, 1, 400.0);
    slips_read("after rst_dn_n");
    do_reset(1, 0, 0, 400.0);
    wait_engine();
    slips_read("after rst_core_n");
    wait_frames(16);
    if (m.dl_part_checked < 2) m.fail("too few frames cut by a downstream TX slip checked");
  endtask

endclass

module adm_tb;

  adm_if b();

  adm dut (
    .clk_core(b.clk_core),
    .clk_up(b.clk_up),
    .clk_dn(b.clk_dn),
    .clk_tst(b.clk_tst),
    .rst_core_n(b.rst_core_n),
    .rst_up_n(b.rst_up_n),
    .rst_dn_n(b.rst_dn_n),
    .rst_tst_n(b.rst_tst_n),
    .up_rx_data(b.up_rx_data),
    .up_rx_k(b.up_rx_k),
    .up_tx_data(b.up_tx_data),
    .up_tx_k(b.up_tx_k),
    .dn_rx_data(b.dn_rx_data),
    .dn_rx_k(b.dn_rx_k),
    .dn_tx_data(b.dn_tx_data),
    .dn_tx_k(b.dn_tx_k),
    .loc_dl_tdata(b.loc_dl_tdata),
    .loc_dl_tdest(b.loc_dl_tdest),
    .loc_dl_tlast(b.loc_dl_tlast),
    .loc_dl_tvalid(b.loc_dl_tvalid),
    .loc_dl_tready(b.loc_dl_tready),
    .loc_ul_tdata(b.loc_ul_tdata),
    .loc_ul_tdest(b.loc_ul_tdest),
    .loc_ul_tlast(b.loc_ul_tlast),
    .loc_ul_tvalid(b.loc_ul_tvalid),
    .loc_ul_tready(b.loc_ul_tready),
    .tst_mode(b.tst_mode),
    .tst_se(b.tst_se),
    .tst_si(b.tst_si),
    .tst_so(b.tst_so),
    .tst_phase(b.tst_phase),
    .tst_mbist_start(b.tst_mbist_start),
    .tst_mbist_done(b.tst_mbist_done),
    .tst_mbist_fail(b.tst_mbist_fail)
  );

  adm_model m;
  adm_env env;
  string test;
  int unsigned seed;

  function automatic bit [31:0] random_sample();
    bit [31:0] r;
    r = $urandom();
    return r;
  endfunction

  // clocks, integer picoseconds for exact ratios

  function automatic real half_hi(real p);
    longint ps;
    ps = longint'(p * 1000.0);
    return real'(ps / 2) / 1000.0;
  endfunction

  function automatic real half_lo(real p);
    longint ps;
    ps = longint'(p * 1000.0);
    return real'(ps - ps / 2) / 1000.0;
  endfunction

  initial begin
    b.clk_core = 0;
    #(0.001);
    wait (b.clk_core_on);
    #(b.ph_core);
    forever begin
      b.clk_core = 1;
      #(half_hi(b.per_core));
      b.clk_core = 0;
      #(half_lo(b.per_core));
    end
  end

  initial begin
    b.clk_up = 0;
    #(0.001);
    wait (b.clk_up_on);
    #(b.ph_up);
    forever begin
      b.clk_up = 1;
      #(half_hi(b.per_up));
      b.clk_up = 0;
      #(half_lo(b.per_up));
    end
  end

  initial begin
    b.clk_dn = 0;
    #(0.001);
    wait (b.clk_dn_on);
    #(b.ph_dn);
    forever begin
      b.clk_dn = 1;
      #(half_hi(b.per_dn));
      b.clk_dn = 0;
      #(half_lo(b.per_dn));
    end
  end

  initial begin
    b.clk_tst = 0;
    #(0.001);
    forever begin
      wait (b.clk_tst_on);
      b.clk_tst = 1;
      #(half_hi(b.per_tst));
      b.clk_tst = 0;
      #(half_lo(b.per_tst));
    end
  end

  // port drivers and monitors

  always @(posedge b.clk_up) begin : up_drive
    bit [31:0] d;
    bit [3:0] k;
    if (b.gen_on) begin
      m.up_next($realtime, d, k);
      b.up_rx_data <= d;
      b.up_rx_k <= k;
    end
  end

  always @(posedge b.clk_dn) begin : dn_drive
    bit [31:0] d;
    bit [3:0] k;
    if (b.gen_on) begin
      m.dn_next($realtime, d, k);
      b.dn_rx_data <= d;
      b.dn_rx_k <= k;
    end
  end

  int up_rst_cycles;
  int dn_rst_cycles;

  always @(posedge b.clk_up) begin
    if (!b.rst_up_n || !b.rst_core_n) up_rst_cycles++;
    else up_rst_cycles = 0;
    if (b.mon_on) begin
      if ((up_rst_cycles > 5 || (b.mbist_active && $realtime > b.tready_low_until + 200.0)) && (b.up_tx_data != 0 || b.up_tx_k != 0))
        m.fail($sformatf("upstream TX %08h/%h in reset", b.up_tx_data, b.up_tx_k));
      m.ul_word(b.up_tx_data, b.up_tx_k, $realtime);
    end
  end

  always @(posedge b.clk_dn) begin
    if (!b.rst_dn_n || !b.rst_core_n) dn_rst_cycles++;
    else dn_rst_cycles = 0;
    if (b.mon_on) begin
      if ((dn_rst_cycles > 5 || (b.mbist_active && $realtime > b.tready_low_until + 200.0)) && (b.dn_tx_data != 0 || b.dn_tx_k != 0))
        m.fail($sformatf("downstream TX %08h/%h in reset", b.dn_tx_data, b.dn_tx_k));
      m.dl_word(b.dn_tx_data, b.dn_tx_k, $realtime);
    end
  end

  // core side: loc_dl sink, loc_ul source, reset behaviour of the core ports

  int core_rst_cycles;
  bit prev_hold;
  bit [31:0] prev_tdata;
  bit [4:0] prev_tdest;
  bit prev_tlast;
  int drain_tick;

  always @(posedge b.clk_core) begin
    b.core_cycles++;
    m.core_edge($realtime);
    if (!b.rst_core_n) core_rst_cycles++;
    else core_rst_cycles = 0;
    if (b.mon_on) begin
      if ((core_rst_cycles > 3 || (b.mbist_active && $realtime > b.tready_low_until)) && b.loc_dl_tvalid) m.fail("loc_dl_tvalid in reset");
      if (core_rst_cycles > 3 && (b.tst_mbist_done || b.tst_mbist_fail)) m.fail("MBIST result outputs high in core reset");
      if ((core_rst_cycles > 3 || (b.mbist_active && $realtime > b.tready_low_until)) && b.loc_ul_tready) m.fail("loc_ul_tready high in reset or MBIST");
      if (b.rst_core_n && !b.mbist_active && $realtime > b.tready_low_until && !b.loc_ul_tready) m.fail("loc_ul_tready low outside reset, MBIST and table clear");
      if (prev_hold && (!b.loc_dl_tvalid || b.loc_dl_tdata != prev_tdata || b.loc_dl_tdest != prev_tdest || b.loc_dl_tlast != prev_tlast))
        m.fail("loc_dl changed while tvalid high and tready low");
      if (b.loc_dl_tvalid && b.loc_dl_tready) m.loc_dl_beat($realtime, b.loc_dl_tdata, b.loc_dl_tdest, b.loc_dl_tlast);
      prev_hold = b.loc_dl_tvalid && !b.loc_dl_tready && b.rst_core_n;
      prev_tdata = b.loc_dl_tdata;
      prev_tdest = b.loc_dl_tdest;
      prev_tlast = b.loc_dl_tlast;
      drain_tick++;
      if (drain_tick % 64 == 0) m.drain_check($realtime);
    end
    if (b.force_low) b.loc_dl_tready <= 0;
    else b.loc_dl_tready <= $urandom_range(99) < b.dl_ready_pct;
  end

  always @(posedge b.clk_core) begin : lu_drive
    real t;
    real b0;
    real b1;
    int q;
    bit send;
    bit [4:0] dest;
    t = $realtime;
    if (b.loc_ul_tvalid && b.loc_ul_tready && b.rst_core_n) begin
      m.loc_ul_accept(t, b.loc_ul_tdest, b.loc_ul_tdata);
      if (b.lu_mode == 1 && env.lu_plan.size() > 0 && b.loc_ul_tdest == env.lu_plan[0]) void'(env.lu_plan.pop_front());
    end
    send = 0;
    dest = 0;
    if (b.lu_first_cycle_valid > 0) begin
      send = 1;
      dest = 5'(b.lu_first_cycle_valid - 1);
    end else if (b.lu_mode != 0 && m.eng_on && b.rst_core_n && !b.mbist_active) begin
      q = m.loc_period_at(t);
      b0 = m.loc_boundary(q);
      b1 = m.loc_boundary(q + 1);
      if (q + 1 >= m.loc_first_q()) begin
        if (b.lu_mode == 2) begin
          send = 1;
          dest = 5'(b.lu_rr % b.lu_ncar);
        end else if (b.lu_mode == 3) begin
          send = 1;
          dest = 5'd31;
        end else begin
          if (q != b.lu_q) begin
            b.lu_q = q;
            env.lu_build_plan(q + 1);
          end
          if (t > b0 + 12.0 * b.per_core && t < b1 - 12.0 * b.per_core && env.lu_plan.size() > 0 && $urandom_range(99) >= b.lu_gap_pct) begin
            send = 1;
            dest = env.lu_plan[0];
          end
        end
        if (b.lu_bad_pct > 0 && env.lu_bad_dest.size() > 0 && $urandom_range(99) < b.lu_bad_pct && !(b.lu_mode == 2)) begin
          send = 1;
          dest = env.lu_bad_dest[$urandom_range(env.lu_bad_dest.size() - 1)];
        end
      end
    end
    if (b.loc_ul_tvalid && !b.loc_ul_tready) begin
      // hold the offered sample
    end else if (send) begin
      b.loc_ul_tvalid <= 1;
      b.loc_ul_tdest <= dest;
      b.loc_ul_tdata <= random_sample();
      b.loc_ul_tlast <= $urandom_range(1);
      if (b.lu_mode == 2) b.lu_rr++;
    end else begin
      b.loc_ul_tvalid <= 0;
      b.loc_ul_tdest <= 5'($urandom_range(31));
      b.loc_ul_tdata <= random_sample();
      b.loc_ul_tlast <= 0;
    end
  end

  initial begin
    // every bench variable starts defined, also from a random start state
    b.clk_core_on = 0;
    b.clk_up_on = 0;
    b.clk_dn_on = 0;
    b.clk_tst_on = 0;
    b.gen_on = 0;
    b.mon_on = 0;
    b.force_low = 0;
    b.lu_rr = 0;
    b.tready_low_until = 1.0e9;
    b.ph_core = 0;
    b.ph_up = 0;
    b.ph_dn = 0;
    up_rst_cycles = 0;
    dn_rst_cycles = 0;
    core_rst_cycles = 0;
    prev_hold = 0;
    drain_tick = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", b.per_core)) b.per_core = 8.695;
    void'($urandom(seed));
    m = new(seed * 32'h01000193 + 32'h9E37);
    if ($test$plusargs("verbose")) m.verbose = 1;
    env = new(b, m);
    b.t_limit = 3.0e6;
    b.per_up = 16.276;
    b.per_dn = 32.552;
    b.per_tst = 10.0;
    b.core_cycles = 0;
    b.dl_ready_pct = 100;
    b.lu_mode = 0;
    b.lu_gap_pct = 20;
    b.lu_ncar = 4;
    b.lu_bad_pct = 0;
    b.lu_q = -NEVER;
    b.lu_first_cycle_valid = 0;
    b.mbist_active = 0;
    $display("note: test %s seed %0d core period %0.3f ns", test, seed, b.per_core);
    case (test)
      "workload": env.test_workload();
      "shift_random": env.test_shift_random();
      "throughput": env.test_throughput();
      "mbist": env.test_mbist();
      "config": env.test_config();
      "table_load": env.test_table_load();
      "resets": env.test_resets();
      "reset_sweep": env.test_reset_sweep();
      "relock": env.test_relock();
      "carriers": env.test_carriers();
      "stale": env.test_stale();
      "slip": env.test_slip();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    env.bench_end();
  end

  // pins that the test class controls; a class write straight to a DUT input
  // that reaches the clock muxes left the core stopped under Verilator 5.046
  initial begin
    b.rst_core_n = 0;
    b.rst_up_n = 0;
    b.rst_dn_n = 0;
    b.rst_tst_n = 0;
    b.tst_mode = 0;
    b.tst_se = 0;
    b.tst_si = 0;
    b.tst_mbist_start = 0;
    b.rq_core_n = 0;
    b.rq_up_n = 0;
    b.rq_dn_n = 0;
    b.rq_tst_n = 0;
    b.rq_mode = 0;
    b.rq_se = 0;
    b.rq_si = 0;
    b.rq_mbist = 0;
    b.loc_ul_tvalid = 0;
    b.loc_ul_tdata = 0;
    b.loc_ul_tdest = 0;
    b.loc_ul_tlast = 0;
    b.loc_dl_tready = 1;
    b.up_rx_data = 0;
    b.up_rx_k = 0;
    b.dn_rx_data = 0;
    b.dn_rx_k = 0;
  end

  always @(negedge b.clk_core) begin
    if (b.rst_core_n != b.rq_core_n) b.rst_core_n <= b.rq_core_n;
    if (b.rst_up_n != b.rq_up_n) b.rst_up_n <= b.rq_up_n;
    if (b.rst_dn_n != b.rq_dn_n) b.rst_dn_n <= b.rq_dn_n;
    if (b.rst_tst_n != b.rq_tst_n) b.rst_tst_n <= b.rq_tst_n;
    if (b.tst_mode != b.rq_mode) b.tst_mode <= b.rq_mode;
    if (b.tst_se != b.rq_se) b.tst_se <= b.rq_se;
    if (b.tst_si != b.rq_si) b.tst_si <= b.rq_si;
    if (b.tst_mbist_start != b.rq_mbist) b.tst_mbist_start <= b.rq_mbist;
  end

  // watchdog, and an early end once the run has clearly failed
  initial begin
    #1;
    while ($realtime < b.t_limit && m.errors < 500) #(1000.0);
    if (m.errors < 500) m.fail($sformatf("watchdog: test %s still running at %0.0f us", test, $realtime / 1000.0));
    env.bench_end();
  end

endmodule
