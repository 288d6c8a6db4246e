`timescale 1ns/1ps

module latency_top;
  import adm_model_pkg::*;

  adm_tb tb();

  // Every event is sampled at the falling core clock edge, where the RTL is
  // settled, and stamped with the rising edge that ends the cycle.
  localparam int KEEP = 96;

  longint cycle = 0;
  always @(posedge tb.dut.clk_core) cycle <= cycle + 1;

  // epochs, a new one at every reset release after power-on
  int epoch = 0;
  bit released = 0;
  realtime release_time = 0;
  string epoch_kind[int];
  realtime epoch_start[int];

  function automatic void reset_released(string kind);
    if (!released) begin
      released = 1;
      release_time = $realtime;
      epoch_kind[0] = "power-on";
      epoch_start[0] = $realtime;
    end else if ($realtime == release_time) begin
      if (epoch > 0) epoch_kind[epoch] = {epoch_kind[epoch], "+", kind};
    end else begin
      epoch++;
      release_time = $realtime;
      epoch_kind[epoch] = kind;
      epoch_start[epoch] = $realtime;
    end
  endfunction

  // A loss of sync with no reset asserted, as on missing K28.5 words, also
  // starts an epoch. The downstream port follows a loss of upstream sync a
  // few cycles later, which belongs to the same epoch.
  function automatic void sync_lost(string kind);
    if (!released || !tb.dut.rst_core_n || !tb.dut.rst_up_n || !tb.dut.rst_dn_n) return;
    if ($realtime - release_time < 2000.0) return;
    epoch++;
    release_time = $realtime;
    epoch_kind[epoch] = kind;
    epoch_start[epoch] = $realtime;
  endfunction

  always @(posedge tb.dut.rst_core_n) reset_released("rst_core_n");
  always @(posedge tb.dut.rst_up_n) reset_released("rst_up_n");
  always @(posedge tb.dut.rst_dn_n) reset_released("rst_dn_n");
  always @(negedge tb.dut.up_sync) sync_lost("up_sync_lost");
  always @(negedge tb.dut.dn_sync) sync_lost("dn_sync_lost");

  // results, counted by direction, epoch, source slot, destination slot,
  // setting, latency and its two parts
  int samples[string];
  int counts[string];

  function automatic void measured(string dir, int src, int dst, int setting, longint latency,
                                   longint to_buffer, longint from_buffer);
    samples[$sformatf("%s %0d %0d %0d %0d %0d %0d %0d", dir, epoch, src, dst, setting, latency, to_buffer, from_buffer)]++;
  endfunction

  function automatic void note(string what);
    counts[what]++;
  endfunction

  // slots seen at the RX FIFO read registers, by value
  longint up_t[bit [29:0]];
  int up_s[bit [29:0]];
  bit [29:0] up_age_v[$];
  longint up_age_t[$];
  longint dn_t[bit [29:0]];
  int dn_s[bit [29:0]];
  longint dn_first[bit [29:0]];
  bit [29:0] dn_age_v[$];
  longint dn_age_t[$];
  longint lu_t[bit [29:0]];
  bit [29:0] lu_age_v[$];
  longint lu_age_t[$];

  function automatic void up_seen(bit [29:0] v, int s, longint e);
    while (up_age_t.size() > 0 && up_age_t[0] < e - KEEP) begin
      if (up_t.exists(up_age_v[0]) && up_t[up_age_v[0]] == up_age_t[0]) begin
        up_t.delete(up_age_v[0]);
        up_s.delete(up_age_v[0]);
      end
      void'(up_age_v.pop_front());
      void'(up_age_t.pop_front());
    end
    if (v == 0) return;
    if (up_t.exists(v)) note("upstream slot value seen twice");
    up_t[v] = e;
    up_s[v] = s;
    up_age_v.push_back(v);
    up_age_t.push_back(e);
  endfunction

  function automatic void dn_seen(bit [29:0] v, int s, longint e);
    while (dn_age_t.size() > 0 && dn_age_t[0] < e - KEEP) begin
      if (dn_t.exists(dn_age_v[0]) && dn_t[dn_age_v[0]] == dn_age_t[0]) begin
        dn_t.delete(dn_age_v[0]);
        dn_s.delete(dn_age_v[0]);
        dn_first.delete(dn_age_v[0]);
      end
      void'(dn_age_v.pop_front());
      void'(dn_age_t.pop_front());
    end
    if (v == 0) return;
    if (dn_t.exists(v)) note("downstream slot value seen twice");
    dn_t[v] = e;
    dn_s[v] = s;
    dn_first.delete(v);
    dn_age_v.push_back(v);
    dn_age_t.push_back(e);
  endfunction

  function automatic void lu_seen(bit [29:0] v, longint e);
    while (lu_age_t.size() > 0 && lu_age_t[0] < e - KEEP) begin
      if (lu_t.exists(lu_age_v[0]) && lu_t[lu_age_v[0]] == lu_age_t[0]) lu_t.delete(lu_age_v[0]);
      void'(lu_age_v.pop_front());
      void'(lu_age_t.pop_front());
    end
    if (v == 0) return;
    if (lu_t.exists(v)) note("local sample value seen twice");
    lu_t[v] = e;
    lu_age_v.push_back(v);
    lu_age_t.push_back(e);
  endfunction

  // upstream RX read register
  bit [479:0] up_stream;

  task automatic up_rx(longint e);
    int k;
    bit [31:0] w;
    if (!(tb.dut.u_up_rx_fifo.read && tb.dut.u_up_deframer.frame_read_q)) return;
    k = int'(tb.dut.u_up_deframer.cf_q[3:0]);
    w = tb.dut.u_up_rx_fifo.head[31:0];
    if (k == 0) return;
    up_stream[479 - 32 * (k - 1) -: 32] = w;
    up_seen(up_stream[479 - 30 * (k - 1) -: 30], k - 1, e);
    if (k == 15) up_seen(up_stream[29:0], 15, e);
  endtask

  // downlink realignment banks
  longint dw_t[2][256];
  longint dw_rx[2][256];
  bit [29:0] dw_v[2][256];
  int dw_s[2][256];
  bit dw_ok[2][256];
  bit dw_early[2][256];
  longint dr_t[2][8];
  longint dr_wt[2][8];
  longint dr_rx[2][8];
  bit [29:0] dr_v[2][8];
  int dr_s[2][8];
  bit dr_ok[2][8];
  bit dr_early[2][8];
  longint dlr_read_last = -1000;

  wire [1:0] dlr_men = {tb.dut.u_dlr1.men, tb.dut.u_dlr0.men} & ~{2{tb.dut.u_dlr0.mem_hold}};
  wire [1:0] dlr_wen = {tb.dut.u_dlr1.wen, tb.dut.u_dlr0.wen};
  wire [1:0] dlr_ren = {tb.dut.u_dlr1.ren, tb.dut.u_dlr0.ren};
  wire [17:0] dlr_addr = {tb.dut.u_dlr1.addr, tb.dut.u_dlr0.addr};
  wire [63:0] dlr_din = {tb.dut.u_dlr1.din, tb.dut.u_dlr0.din};

  task automatic dl_buffer(longint e);
    int a;
    bit [29:0] v;
    for (int b = 0; b < 2; b++) begin
      if (!dlr_men[b]) continue;
      a = int'(dlr_addr[9 * b +: 8]);
      if (dlr_wen[b]) begin
        v = dlr_din[32 * b +: 30];
        dw_t[b][a] = e;
        dw_v[b][a] = v;
        dw_ok[b][a] = up_t.exists(v);
        // A slot written while the downstream framer is not reading, as in the
        // hyperframe between upstream sync and the first downstream TX frame,
        // cannot wait behind a read. It leaves at the same time as the others
        // but counts one cycle less, so it is kept apart as a start-up slot.
        dw_early[b][a] = e - dlr_read_last > 40;
        if (dw_ok[b][a]) begin
          dw_rx[b][a] = up_t[v];
          dw_s[b][a] = up_s[v];
        end else if (v != 0) note("downlink buffer write of an unknown slot");
      end else if (dlr_ren[b]) begin
        dr_t[b][a % 8] = e;
        dr_wt[b][a % 8] = dw_t[b][a];
        dr_rx[b][a % 8] = dw_rx[b][a];
        dr_v[b][a % 8] = dw_v[b][a];
        dr_s[b][a % 8] = dw_s[b][a];
        dr_ok[b][a % 8] = dw_ok[b][a];
        dr_early[b][a % 8] = dw_early[b][a];
        dlr_read_last = e;
      end
    end
  endtask

  // downstream TX FIFO write; the word number follows the write spacing, one
  // word every other cycle within a frame, so the probe needs nominal clocks
  bit [239:0] dtx_stream;
  longint dtx_last = -100;
  int dtx_word = 0;

  task automatic dl_slot_sent(int slot, longint e);
    bit [29:0] v;
    v = dtx_stream[239 - 30 * slot -: 30];
    if (v == 0) return;
    for (int b = 0; b < 2; b++)
      if (dr_ok[b][slot] && dr_v[b][slot] == v && e - dr_t[b][slot] < 24) begin
        measured(dr_early[b][slot] ? "ds" : "dl", dr_s[b][slot], slot, int'(tb.dut.u_dn_framer.delay_q),
                 (e - dr_rx[b][slot]) - (dr_t[b][slot] - dr_wt[b][slot]),
                 dr_wt[b][slot] - dr_rx[b][slot], e - dr_t[b][slot]);
        dr_ok[b][slot] = 0;
        return;
      end
    note("downstream TX slot of no known source");
  endtask

  task automatic dn_tx(longint e);
    bit [31:0] w;
    if (!tb.dut.u_dn_tx_fifo.wr_en) return;
    dtx_word = e - dtx_last > 2 ? 0 : dtx_word + 1;
    dtx_last = e;
    if (dtx_word > 7) return;
    w = tb.dut.u_dn_tx_fifo.wr_data[31:0];
    if (dtx_word == 0) dtx_stream[239 -: 16] = w[15:0];
    else dtx_stream[223 - 32 * (dtx_word - 1) -: 32] = w;
    if (!tb.dut.u_dn_tx_fifo.write) return;
    if (dtx_word >= 1) dl_slot_sent(dtx_word - 1, e);
    if (dtx_word == 7) dl_slot_sent(7, e);
  endtask

  // downstream RX read register
  bit [239:0] dn_stream;

  task automatic dn_rx(longint e);
    int k;
    bit [31:0] w;
    if (!(tb.dut.u_dn_rx_fifo.read && tb.dut.u_dn_deframer.frame_rd)) return;
    k = int'(tb.dut.u_dn_deframer.next_pos_q);
    w = tb.dut.u_dn_rx_fifo.head[31:0];
    if (k == 0) begin
      dn_stream[239 -: 16] = w[15:0];
      return;
    end
    dn_stream[223 - 32 * (k - 1) -: 32] = w;
    dn_seen(dn_stream[239 - 30 * (k - 1) -: 30], k - 1, e);
    if (k == 7) dn_seen(dn_stream[29:0], 7, e);
  endtask

  // uplink realignment banks, each slot is written to both
  longint uw_t[2][128];
  longint uw_first[2][128];
  longint uw_rx[2][128];
  bit [29:0] uw_v[2][128];
  int uw_s[2][128];
  bit uw_ok[2][128];
  longint ut_t[16];
  longint ut_wt[16];
  longint ut_first[16];
  longint ut_rx[16];
  bit [29:0] ut_v[16];
  int ut_s[16];
  bit ut_ok[16];

  wire [1:0] ulr_men = {tb.dut.u_ulr1.men, tb.dut.u_ulr0.men} & ~{2{tb.dut.u_ulr0.mem_hold}};
  wire [1:0] ulr_wen = {tb.dut.u_ulr1.wen, tb.dut.u_ulr0.wen};
  wire [1:0] ulr_ren = {tb.dut.u_ulr1.ren, tb.dut.u_ulr0.ren};
  wire [17:0] ulr_addr = {tb.dut.u_ulr1.addr, tb.dut.u_ulr0.addr};
  wire [63:0] ulr_din = {tb.dut.u_ulr1.din, tb.dut.u_ulr0.din};

  task automatic ul_buffer(longint e);
    int a;
    int slot;
    bit [29:0] v;
    for (int b = 0; b < 2; b++) begin
      if (!ulr_men[b]) continue;
      a = int'(ulr_addr[9 * b +: 7]);
      if (ulr_wen[b]) begin
        v = ulr_din[32 * b +: 30];
        uw_t[b][a] = e;
        uw_v[b][a] = v;
        uw_ok[b][a] = dn_t.exists(v);
        if (uw_ok[b][a]) begin
          if (!dn_first.exists(v)) dn_first[v] = e;
          uw_first[b][a] = dn_first[v];
          uw_rx[b][a] = dn_t[v];
          uw_s[b][a] = dn_s[v];
        end else if (v != 0) note("uplink buffer write of an unknown slot");
      end else if (ulr_ren[b]) begin
        slot = int'(tb.dut.u_ul_remap.rd_slot);
        ut_t[slot] = e;
        ut_wt[slot] = uw_t[b][a];
        ut_first[slot] = uw_first[b][a];
        ut_rx[slot] = uw_rx[b][a];
        ut_v[slot] = uw_v[b][a];
        ut_s[slot] = uw_s[b][a];
        ut_ok[slot] = uw_ok[b][a];
      end
    end
  endtask

  // local uplink: AXI transfer, then the banks of the next period
  longint lw_t[2][512];
  longint lw_acc[2][512];
  bit [29:0] lw_v[2][512];
  bit lw_ok[2][512];
  longint lt_t[16];
  longint lt_wt[16];
  longint lt_acc[16];
  bit [29:0] lt_v[16];
  bit lt_ok[16];

  wire [1:0] lul_men = {tb.dut.u_lul1.men, tb.dut.u_lul0.men} & ~{2{tb.dut.u_lul0.mem_hold}};
  wire [1:0] lul_wen = {tb.dut.u_lul1.wen, tb.dut.u_lul0.wen};
  wire [1:0] lul_ren = {tb.dut.u_lul1.ren, tb.dut.u_lul0.ren};
  wire [17:0] lul_addr = {tb.dut.u_lul1.addr, tb.dut.u_lul0.addr};
  wire [63:0] lul_din = {tb.dut.u_lul1.din, tb.dut.u_lul0.din};

  task automatic local_buffer(longint e);
    int a;
    int slot;
    bit [29:0] v;
    bit [31:0] d;
    if (tb.dut.loc_ul_tvalid && tb.dut.loc_ul_tready) begin
      d = tb.dut.loc_ul_tdata;
      lu_seen({d[30:16], d[14:0]}, e);
    end
    for (int b = 0; b < 2; b++) begin
      if (!lul_men[b]) continue;
      a = int'(lul_addr[9 * b +: 9]);
      if (lul_wen[b]) begin
        v = lul_din[32 * b +: 30];
        lw_t[b][a] = e;
        lw_v[b][a] = v;
        lw_ok[b][a] = lu_t.exists(v);
        if (lw_ok[b][a]) lw_acc[b][a] = lu_t[v];
        else if (v != 0) note("local bank write of an unknown sample");
      end else if (lul_ren[b]) begin
        slot = int'(tb.dut.u_ul_remap.rd_slot);
        lt_t[slot] = e;
        lt_wt[slot] = lw_t[b][a];
        lt_acc[slot] = lw_acc[b][a];
        lt_v[slot] = lw_v[b][a];
        lt_ok[slot] = lw_ok[b][a];
      end
    end
  endtask

  // upstream TX FIFO write, 16 words in consecutive cycles
  bit [479:0] utx_stream;
  longint utx_last = -100;
  int utx_word = 0;

  function automatic void ul_dn_measured(int slot, longint e);
    measured("ul", ut_s[slot], slot, 0, (e - ut_rx[slot]) - (ut_t[slot] - ut_first[slot]),
             ut_first[slot] - ut_rx[slot], e - ut_t[slot]);
    measured("ub", ut_s[slot], slot, 0, (e - ut_rx[slot]) - (ut_t[slot] - ut_wt[slot]),
             ut_wt[slot] - ut_rx[slot], e - ut_t[slot]);
  endfunction

  function automatic void ul_local_measured(int slot, longint e);
    measured("lu", slot, slot, 0, (e - lt_acc[slot]) - (lt_t[slot] - lt_wt[slot]),
             lt_wt[slot] - lt_acc[slot], e - lt_t[slot]);
  endfunction

  task automatic ul_slot_sent(int slot, longint e);
    bit [29:0] v;
    bit dn_fresh;
    bit local_fresh;
    v = utx_stream[479 - 30 * slot -: 30];
    dn_fresh = ut_ok[slot] && e - ut_t[slot] < 24;
    local_fresh = lt_ok[slot] && e - lt_t[slot] < 24;
    ut_ok[slot] = 0;
    lt_ok[slot] = 0;
    if (v == 0) return;
    if (dn_fresh && ut_v[slot] == v) ul_dn_measured(slot, e);
    else if (local_fresh && lt_v[slot] == v) ul_local_measured(slot, e);
    else if (dn_fresh && local_fresh && slot_sum(ut_v[slot], lt_v[slot]) == v) begin
      ul_dn_measured(slot, e);
      ul_local_measured(slot, e);
    end else note("upstream TX slot of no known source");
  endtask

  task automatic up_tx(longint e);
    bit [31:0] w;
    if (!tb.dut.u_up_tx_fifo.wr_en) return;
    utx_word = e - utx_last > 1 ? 0 : utx_word + 1;
    utx_last = e;
    if (utx_word < 1 || utx_word > 15) return;
    w = tb.dut.u_up_tx_fifo.wr_data[31:0];
    utx_stream[479 - 32 * (utx_word - 1) -: 32] = w;
    if (!tb.dut.u_up_tx_fifo.write) return;
    ul_slot_sent(utx_word - 1, e);
    if (utx_word == 15) ul_slot_sent(15, e);
  endtask

  // RX reads, buffers, then TX writes
  always @(negedge tb.dut.clk_core) begin
    longint e;
    e = cycle + 1;
    up_rx(e);
    dn_rx(e);
    dl_buffer(e);
    ul_buffer(e);
    local_buffer(e);
    dn_tx(e);
    up_tx(e);
  end

  // The bench's own runs load sparse tables. Every upstream slot that a table
  // load leaves without a forwarded entry or a downstream source is given
  // entries here, sent through the bench's model so that the model checks the
  // extra slots too.
  int last_id = -1;

  function automatic bit [15:0] dl_entry(int fp, int sp);
    return {1'b1, 1'b0, 4'(fp), 3'(sp), 5'd0, 2'b00};
  endfunction

  function automatic void fill_tables();
    adm_table dl;
    adm_table ul;
    adm_packet p;
    bit [15:0] d[$];
    bit used[128];
    bit has[16][8];
    int given[16];
    int empty_dl[$];
    int empty_ul[$];
    int order[$];
    int a0;
    int n;
    int best;
    int best_f;
    int score;
    int c0;
    int cars;
    int fp;
    int sp;
    int move;
    string text;
    dl = tb.m.dl_shadow.copy();
    ul = tb.m.ul_shadow.copy();
    foreach (tb.m.up_pq[i]) begin
      p = tb.m.up_pq[i];
      if (p.id > last_id) last_id = p.id;
      if (p.op() != OP_WRITE_TABLE || p.hop() != 0 || !p.good()) continue;
      a0 = int'(p.addr());
      n = int'(p.len()) + 1;
      for (int k = 0; k < n; k++)
        if (a0 + k >= 'h100 && a0 + k < 'h200) dl.e[a0 + k - 'h100] = p.w[2 + k];
        else if (a0 + k >= 'h200 && a0 + k < 'h300) ul.e[a0 + k - 'h200] = p.w[2 + k];
    end

    for (int s = 0; s < 16; s++) begin
      bit forwarded;
      bit sourced;
      forwarded = 0;
      sourced = 0;
      for (int f = 0; f < 16; f++) begin
        if (dl.e[s * 16 + f][15]) forwarded = 1;
        if (ul.e[s * 16 + f][15]) sourced = 1;
      end
      if (!forwarded) empty_dl.push_back(s);
      if (!sourced) empty_ul.push_back(s);
      given[s] = 0;
      for (int k = 0; k < 8; k++) has[s][k] = 0;
    end
    if (empty_dl.size() == 0 && empty_ul.size() == 0) return;

    // downlink: every free downstream slot from an empty upstream slot, each
    // upstream slot spread over the downstream positions
    for (int i = 0; i < 128; i++) used[i] = 0;
    for (int i = 0; i < 256; i++)
      if (dl.e[i][15]) used[{dl.e[i][13:10], dl.e[i][9:7]}] = 1;
    for (int i = 0; i < 128; i++) if (!used[i]) order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      fp = order[i] / 8;
      sp = order[i] % 8;
      best = -1;
      best_f = 0;
      foreach (empty_dl[j]) begin
        int s;
        s = empty_dl[j];
        for (int f = 0; f < 16; f++) begin
          move = (fp - f + 16) % 16;
          if (dl.e[s * 16 + f][15] || move < 2 || move > 13) continue;
          score = (has[s][sp] ? 1000 : 0) + given[s] * 16 + $urandom_range(15);
          if (best < 0 || score < best) begin
            best = score;
            best_f = s * 16 + f;
          end
        end
      end
      if (best < 0) continue;
      dl.e[best_f] = dl.e[best_f] | dl_entry(fp, sp);
      given[best_f / 16]++;
      has[best_f / 16][sp] = 1;
    end

    // uplink: downstream sources 2 to 12 frames back, and where the slot has
    // no local samples yet, one in every other frame for an enabled carrier
    c0 = tb.m.ul_c0();
    cars = 0;
    while (cars < 12 && tb.m.carrier_en(cars, NEVER - 1)) cars++;
    foreach (empty_ul[j]) begin
      int s;
      bit local_used;
      s = empty_ul[j];
      local_used = 0;
      for (int f = 0; f < 16; f++) if (ul.e[s * 16 + f][14]) local_used = 1;
      for (int f = 0; f < 16; f++) begin
        fp = (f + c0 - $urandom_range(12, 2) + 32) % 16;
        sp = (f + s) % 8;
        if (!local_used) ul.e[s * 16 + f] = (cars > 0 && f % 2 == 0) ? {2'b01, 7'd0, 5'(s % cars), 2'b00} : 16'd0;
        ul.e[s * 16 + f][15] = 1'b1;
        ul.e[s * 16 + f][13:7] = {4'(fp), 3'(sp)};
      end
    end

    text = "";
    foreach (empty_dl[j]) begin
      d.delete();
      for (int f = 0; f < 16; f++) d.push_back(dl.e[empty_dl[j] * 16 + f]);
      p = tb.m.pkt_write_table(0, 'h100 + 16 * empty_dl[j], d);
      p.gap = 1;
      tb.m.send_up(p);
      last_id = p.id;
      text = {text, $sformatf(" %0d", empty_dl[j])};
    end
    text = {text, " downlink,"};
    foreach (empty_ul[j]) begin
      d.delete();
      for (int f = 0; f < 16; f++) d.push_back(ul.e[empty_ul[j] * 16 + f]);
      p = tb.m.pkt_write_table(0, 'h200 + 16 * empty_ul[j], d);
      p.gap = 1;
      tb.m.send_up(p);
      last_id = p.id;
      text = {text, $sformatf(" %0d", empty_ul[j])};
    end
    $display("note: %0.1f ns: latency probe adds table entries for upstream slots%s uplink", $realtime, text);
  endfunction

  function automatic bit tables_sent();
    foreach (tb.m.up_pq[i])
      if (tb.m.up_pq[i].id > last_id && tb.m.up_pq[i].op() == OP_WRITE_TABLE) return 1;
    return 0;
  endfunction

  initial begin
    while (tb.m == null) #1;
    forever begin
      @(posedge tb.b.clk_up);
      if (tables_sent()) fill_tables();
    end
  end

  final begin
    foreach (epoch_kind[i]) $display("latency-epoch %0d %s %0.1f", i, epoch_kind[i], epoch_start[i]);
    foreach (samples[key]) $display("latency-sample %s %0d", key, samples[key]);
    foreach (counts[key]) $display("latency-note %0d %s", counts[key], key);
    $display("latency-end %0d cycles", cycle);
  end

endmodule
