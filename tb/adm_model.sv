`timescale 1ns/1ps

package adm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [31:0] UP_SYNC = 32'hBC505050;
  localparam bit [15:0] DN_SYNC = 16'hBC50;

  localparam int OP_WRITE_REG   = 1;
  localparam int OP_WRITE_TABLE = 2;
  localparam int OP_READ_REG    = 3;
  localparam int OP_NOP         = 4;
  localparam int OP_ACK         = 8;
  localparam int OP_ACK_READ    = 9;

  localparam int R_ID            = 'h000;
  localparam int R_VS_RANGE      = 'h001;
  localparam int R_DL_DELAY      = 'h002;
  localparam int R_DN_RX_OFFSET  = 'h003;
  localparam int R_UL_OFFSET     = 'h004;
  localparam int R_DL_COPY0      = 'h005;
  localparam int R_UL_COPY0      = 'h009;
  localparam int R_STATUS        = 'h00D;
  localparam int R_CRC_ERRORS    = 'h00E;
  localparam int R_TDEST_DROPS   = 'h00F;
  localparam int R_FWD_DROPS     = 'h010;
  localparam int R_ACK_DROPS     = 'h011;
  localparam int R_DN_MISSED     = 'h012;
  localparam int R_DN_TX_FILL    = 'h013;
  localparam int R_DN_RX_ARRIVAL = 'h014;
  localparam int R_SWAP_HFN      = 'h015;
  localparam int R_FIFO_SLIPS    = 'h016;
  localparam int R_CARRIER_CFG   = 'h020;
  localparam int R_CARRIER_SIZE  = 'h040;
  localparam int R_CARRIER_FLAGS = 'h060;

  localparam int NEVER = 32'h3fff_ffff;

  // register kinds
  localparam int K_NONE = 0, K_RO = 1, K_RW = 2, K_CNT = 3, K_W1C = 4, K_TABLE = 5;

  function automatic int md(int a, int n);
    int r;
    r = a % n;
    if (r < 0) r += n;
    return r;
  endfunction

  function automatic int fdiv(int a, int n);
    return (a - md(a, n)) / n;
  endfunction

  function automatic bit [15:0] crc_step(bit [15:0] c, bit [15:0] w);
    for (int i = 15; i >= 0; i--) begin
      bit fb;
      fb = c[15] ^ w[i];
      c = {c[14:0], 1'b0};
      if (fb) c = c ^ 16'h1021;
    end
    return c;
  endfunction

  function automatic bit [15:0] crc_words(bit [15:0] w[$], int n);
    bit [15:0] c;
    c = 16'hFFFF;
    for (int i = 0; i < n; i++) c = crc_step(c, w[i]);
    return c;
  endfunction

  function automatic int data_words(int op, int len);
    return (op == OP_WRITE_REG || op == OP_WRITE_TABLE || op == OP_ACK_READ) ? len + 1 : 0;
  endfunction

  function automatic bit [31:0] hash3(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    bit [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int sat15(int v);
    if (v > 16383) return 16383;
    if (v < -16384) return -16384;
    return v;
  endfunction

  function automatic bit [29:0] slot_sum(bit [29:0] a, bit [29:0] b);
    int ai, aq, bi, bq, si, sq;
    bit [14:0] ri, rq;
    ai = int'($signed(a[29:15]));
    aq = int'($signed(a[14:0]));
    bi = int'($signed(b[29:15]));
    bq = int'($signed(b[14:0]));
    si = sat15(ai + bi);
    sq = sat15(aq + bq);
    ri = si[14:0];
    rq = sq[14:0];
    return {ri, rq};
  endfunction

  // AXI sample {I16, Q16} to slot and back
  function automatic bit [29:0] sample_slot(bit [31:0] d);
    return {d[30:16], d[14:0]};
  endfunction

  function automatic bit [31:0] slot_sample(bit [29:0] s);
    return {s[29], s[29:15], s[14], s[14:0]};
  endfunction

  function automatic int reg_kind(int a, int nc);
    if (a == R_ID) return K_RO;
    if (a >= R_VS_RANGE && a <= 'h00C) return K_RW;
    if (a == R_STATUS) return K_RO;
    if (a >= R_CRC_ERRORS && a <= R_DN_MISSED) return K_CNT;
    if (a >= R_DN_TX_FILL && a <= R_SWAP_HFN) return K_RO;
    if (a >= R_CARRIER_CFG && a < R_CARRIER_CFG + nc) return K_RW;
    if (a >= R_CARRIER_SIZE && a < R_CARRIER_SIZE + nc) return K_RW;
    if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + nc) return K_W1C;
    if (a == R_FIFO_SLIPS) return K_W1C;
    if (a >= 'h100 && a <= 'h2FF) return K_TABLE;
    return K_NONE;
  endfunction

  function automatic bit [15:0] reg_mask(int a);
    if (a == R_VS_RANGE) return 16'h3F3F;
    if (a == R_DL_DELAY || a == R_DN_RX_OFFSET) return 16'h000F;
    if (a == R_UL_OFFSET) return 16'h00FF;
    if (a >= R_DL_COPY0 && a <= 'h00C) return 16'hFFFF;
    if (a >= R_CARRIER_CFG && a < R_CARRIER_CFG + 32) return 16'h81FF;
    if (a >= R_CARRIER_SIZE && a < R_CARRIER_SIZE + 32) return 16'h03FF;
    if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + 32) return 16'h000F;
    return 16'hFFFF;
  endfunction

  function automatic bit [15:0] reg_default(int a);
    if (a == R_ID) return 16'hADD0;
    if (a == R_VS_RANGE) return 16'h3F10;
    if (a == R_DL_DELAY) return 16'h0004;
    return 16'h0000;
  endfunction

  class adm_packet;
    bit [15:0] w[$];
    int gap;
    int id;
    int kind;

    function new();
      gap = 1;
      id = -1;
      kind = 0;
    endfunction

    function bit [3:0] hop();
      return w[0][11:8];
    endfunction

    function bit [3:0] op();
      return w[0][7:4];
    endfunction

    function bit [3:0] len();
      return w[0][3:0];
    endfunction

    function bit commit();
      return w[1][15];
    endfunction

    function bit [4:0] seq();
      return w[1][14:10];
    endfunction

    function bit [9:0] addr();
      return w[1][9:0];
    endfunction

    function int total();
      return data_words(op(), len()) + 3;
    endfunction

    function void seal();
      w.push_back(crc_words(w, w.size()));
    endfunction

    function bit good();
      if (w.size() < 3) return 0;
      if (w[0][15:12] != 4'hA) return 0;
      if (w.size() != total()) return 0;
      return crc_words(w, w.size() - 1) == w[w.size() - 1];
    endfunction

    function adm_packet copy();
      adm_packet p;
      p = new;
      foreach (w[i]) p.w.push_back(w[i]);
      p.gap = gap;
      p.id = id;
      return p;
    endfunction

    function string str();
      string s;
      s = "";
      foreach (w[i]) s = {s, $sformatf("%04h ", w[i])};
      return s;
    endfunction
  endclass

  function automatic adm_packet make_packet(int hop, int op, int len, bit [15:0] w1, bit [15:0] data[$]);
    adm_packet p;
    bit [3:0] h4, o4, l4;
    p = new;
    h4 = hop[3:0];
    o4 = op[3:0];
    l4 = len[3:0];
    p.w.push_back({4'hA, h4, o4, l4});
    p.w.push_back(w1);
    foreach (data[i]) p.w.push_back(data[i]);
    p.seal();
    return p;
  endfunction

  function automatic bit [15:0] cmd_word1(bit commit, int seq, int addr);
    bit [4:0] s5;
    bit [9:0] a10;
    s5 = seq[4:0];
    a10 = addr[9:0];
    return {commit, s5, a10};
  endfunction

  class adm_ack_exp;
    int id;
    bit from_dn;
    bit [3:0] hop;
    int op;
    bit op_either;
    bit commit;
    bit [4:0] seq;
    bit [1:0] status;
    bit [7:0] hfn;
    bit hfn_either;
    bit [15:0] data;
    bit data_check;
    bit may_drop;
    bit done;
    bit dropped;
    bit [15:0] got_data;
    bit [1:0] got_status;
    bit [7:0] got_hfn;
    int got_op;

    function new();
      done = 0;
      dropped = 0;
      may_drop = 0;
      op_either = 0;
      hfn_either = 0;
      data_check = 0;
    endfunction

    function string str();
      return $sformatf("ack%s hop %0d op %0d seq %0d commit %0d status %0d hfn %0d data %04h",
                       from_dn ? "(dn)" : "", hop, op, seq, commit, status, hfn, data);
    endfunction
  endclass

  class adm_fwd_exp;
    bit [15:0] w[$];
    int start_u;
    int id;
  endclass

  class adm_drain;
    int p;
    bit [31:0] data[$];
    bit [4:0] dest[$];
    bit last[$];
    int src_u[$];
    int src_s[$];
    int pos;
    bit [31:0] carriers;
    // drain of a period cut by a loss of sync: each carrier sends a leading part of its drops
    bit cut;
    int cut_c;
    int cut_i;
    bit cut_open;

    function new();
      pos = 0;
      carriers = 0;
      cut = 0;
      cut_c = -1;
      cut_i = 0;
      cut_open = 0;
    endfunction

    function int first_of(int c);
      foreach (dest[i]) if (dest[i] == c) return i;
      return -1;
    endfunction
  endclass

  class adm_dl_exp;
    bit [29:0] slot[8];
    bit lenient[8];
    int src_u[8];
    int src_s[8];
  endclass

  class adm_ul_exp;
    bit [29:0] slot[16];
    bit lenient[16];
    bit local_used[16];
    bit dn_only[16];
    int dn_src[16];
    int C;
  endclass

  class adm_table;
    bit [15:0] e[256];

    function adm_table copy();
      adm_table t;
      t = new;
      t.e = e;
      return t;
    endfunction
  endclass

  class adm_frame;
    bit [31:0] w[16];
    bit [3:0] k[16];
    int x;
    real t0;
    real tw[16];
  endclass

  class adm_dn_epoch;
    int first_min;
    int first_max;
    int end_min;
    int end_max;
    int slip_at;

    function new();
      first_min = NEVER;
      first_max = NEVER;
      end_min = NEVER;
      end_max = NEVER;
      slip_at = NEVER;
    endfunction
  endclass

  class adm_loc_sample;
    real t;
    bit [4:0] dest;
    bit [31:0] data;
  endclass

  class adm_reg_change;
    int addr;
    int u_eff;
    bit [15:0] value;
  endclass

  class adm_model;

    // run setup
    real t_up;
    real t_dn;
    real t_core;
    int num_carriers;
    bit [31:0] seed;
    int errors;
    int max_prints;
    bit verbose;

    // generator numbering, canonical index = total hyperframes * 256 + X
    int up_u0;
    int dn_v0;
    int up_b0;
    int dn_b0;
    // the upstream BFN moves by up_bfn_step from frame up_bfn_step_u on
    int up_bfn_step_u;
    int up_bfn_step;
    // the upstream HFN moves by hfn_step_d[i] from the Z.64.0 of hyperframe start hfn_step_u[i] on
    int hfn_step_u[$];
    int hfn_step_d[$];
    real up_tstart;
    real dn_tstart;
    bit up_started;
    bit dn_started;

    int up_n;
    int dn_n;
    int up_u;
    int dn_v;
    bit [31:0] up_fw[16];
    bit [3:0] up_fk[16];
    bit [31:0] dn_fw[8];
    bit [3:0] dn_fk[8];
    real up_t0[int];
    real dn_t0[int];
    bit [31:0] up_cw[int];
    bit [15:0] dn_cw[int];
    bit junk_hi;
    bit junk_cw;
    // one entry for each coming hyperframe start, 1 to send it without K28.5
    bit up_k_plan[$];
    bit dn_k_plan[$];
    // frames sent with the second of two missing K28.5 words in a row, and
    // their slots as loc_dl samples
    bit up_k_missed;
    bit up_lost_u[int];
    int up_lost_slot[bit [31:0]];
    int snd_vs_first;
    int snd_vs_last;

    // packet senders
    adm_packet up_pq[$];
    int up_pq_pos;
    int up_gap;
    adm_packet dn_pq[$];
    int dn_pq_pos;
    int dn_gap;
    int up_last_crc_u;
    int seq_next;
    int next_id;
    bit dn_answer;
    bit [1:0] dn_answer_status;

    // configuration as applied
    bit [15:0] regs[int];
    adm_reg_change rhist[$];
    int cnt[int];
    bit cnt_exact[int];
    bit [3:0] cflags[32];
    bit flags_exact;
    adm_table dl_shadow;
    adm_table ul_shadow;
    int dl_swap_u[$];
    adm_table dl_swap_t[$];
    int ul_swap_u[$];
    adm_table ul_swap_t[$];
    int ul_target_t;
    int commit_u;
    int busy_end_u;
    int last_target;
    int fwd_free_u;

    // acknowledgements and forwarding
    adm_ack_exp own_q[$];
    adm_ack_exp dnack_q[$];
    adm_ack_exp acks[int];
    bit ack_drop_ok;
    int ack_dropped;
    adm_fwd_exp fwd_q[$];

    // engine epochs
    bit eng_on;
    bit eng_wait;
    int eng_first;
    int eng_stop;
    int eng_stop_prev;
    int eng_cand[$];
    int framer_start_u[$];
    bit eng_stale;
    int dl_next;
    int ul_next;
    adm_dl_exp dl_exps[int];
    adm_ul_exp ul_exps[int];

    // downlink realignment buffer
    bit dlr_v[2][128];
    bit [1:0] dlr_tag[2][128];
    bit [29:0] dlr_d[2][128];
    int dlr_unk[2][128];
    int dlr_su[2][128];
    int dlr_ss[2][128];

    // drops
    int fill_p;
    bit fill_ok;
    bit [31:0] fill_data[32][$];
    int fill_u[32][$];
    int fill_s[32][$];
    int fill_cnt[32];
    bit [31:0] fill_en;
    adm_drain drain_q[$];
    bit ldl_resync;
    real ldl_resync_t;
    int ldl_resync_p;
    int ldl_skipped;
    bit drain_late_ok;
    int drain_late_seen;
    // loc_dl judged across upstream relocks: the drain of the cut period and the
    // beats seen before the core frames are known to run again
    bit ldl_follow;
    adm_drain ldl_cut;
    real ldl_hold_from;
    real ldl_hold_t[$];
    bit [31:0] ldl_hold_data[$];
    bit [4:0] ldl_hold_dest[$];
    bit ldl_hold_last[$];
    int ldl_cut_seen;
    // carriers being sent when a drain was abandoned
    bit [31:0] drain_late_sending;
    int ldl_beats;

    // downstream epochs and read mapping
    adm_dn_epoch dn_ep[$];
    bit dmap_ok;
    int dmap_k;
    int off_reg;
    real core_t[$];

    // local uplink
    adm_loc_sample loc_log[$];
    bit [31:0] loc_list[32][$];
    int loc_rd[32];
    int loc_q;
    int loc_valid_q;
    real loc_beta;
    bit loc_calib;
    bit loc_calib_done;
    int loc_accepted;

    // monitors
    int ulm_state;
    int ulm_w;
    int ulm_x;
    bit ulm_lab;
    int ulm_u;
    adm_frame ulm_fr;
    adm_frame ulm_pend[$];
    adm_frame ulm_ready[$];
    int ulm_ready_u[$];
    bit ul_zero_check;
    int dlm_state;
    int dlm_w;
    int dlm_x;
    bit dlm_lab;
    int dlm_u;
    adm_frame dlm_fr;
    adm_frame dlm_pend[$];
    adm_frame dlm_ready[$];
    int dlm_ready_u[$];
    bit dl_zero_check;
    bit [15:0] ulp_w[$];
    int ulp_need;
    bit [15:0] dlp_w[$];
    int dlp_need;
    int dlp_start;

    bit quiet_ul;
    bit quiet_dl;
    bit quiet_ldl;
    real quiet_ul_until;
    real quiet_dl_until;
    int ul_frames_checked;
    int dl_frames_checked;

    // pin delays
    real ul_delay_ref;
    real dl_delay_last;
    real dl_delay_ref;
    int dl_k_count;
    real ulf_delay_ref;
    int ulf_count;

    // throughput windows
    int tp_u0;
    int tp_u1;
    int tp_t0;
    int tp_t1;
    bit [15:0] tp_fwd_req[int];
    bit [15:0] tp_fwd_ok[int];
    bit [15:0] tp_drop_req[int];
    bit [15:0] tp_drop_ok[int];
    bit [15:0] tp_ul_ok[int];
    bit tp_count;
    int tp_bad;

    function new(bit [31:0] s);
      adm_table tz;
      seed = s;
      errors = 0;
      up_bfn_step_u = NEVER;
      up_bfn_step = 0;
      max_prints = 40;
      if ($value$plusargs("max_prints=%d", max_prints)) ;
      verbose = 0;
      // NUM_CARRIERS of the design as built
      num_carriers = 12;
      if ($value$plusargs("num_carriers=%d", num_carriers)) ;
      junk_hi = 1;
      junk_cw = 1;
      up_n = 0;
      dn_n = 0;
      up_started = 0;
      dn_started = 0;
      up_pq_pos = 0;
      dn_pq_pos = 0;
      up_gap = 0;
      dn_gap = 0;
      up_last_crc_u = -NEVER;
      seq_next = 0;
      next_id = 0;
      dn_answer = 1;
      dn_answer_status = 0;
      snd_vs_first = 16;
      snd_vs_last = 63;
      dl_shadow = new;
      ul_shadow = new;
      commit_u = -1;
      busy_end_u = -NEVER;
      last_target = 0;
      ul_target_t = -NEVER;
      fwd_free_u = -NEVER;
      ack_drop_ok = 0;
      ack_dropped = 0;
      eng_on = 0;
      eng_wait = 0;
      eng_first = NEVER;
      eng_stop = NEVER;
      eng_stop_prev = -NEVER;
      eng_stale = 0;
      fill_ok = 0;
      ldl_resync = 1;
      ldl_resync_t = 0;
      ldl_resync_p = NEVER;
      ldl_skipped = 0;
      drain_late_ok = 0;
      drain_late_seen = 0;
      ldl_follow = 0;
      up_k_missed = 0;
      ldl_cut = null;
      ldl_hold_from = 0;
      ldl_cut_seen = 0;
      drain_late_sending = 0;
      ldl_beats = 0;
      dmap_ok = 0;
      loc_q = -NEVER;
      loc_valid_q = NEVER;
      loc_calib = 0;
      loc_calib_done = 0;
      loc_accepted = 0;
      ulm_state = 0;
      dlm_state = 0;
      dl_gaps = 0;
      dl_gap_ok = 0;
      dl_gap_from_u = -NEVER;
      ul_zero_check = 1;
      dl_zero_check = 1;
      quiet_ul = 0;
      quiet_dl = 0;
      quiet_ldl = 0;
      quiet_ul_until = 0;
      quiet_dl_until = 0;
      ul_frames_checked = 0;
      dl_frames_checked = 0;
      ul_delay_ref = -1;
      dl_delay_ref = -1;
      dl_k_count = 0;
      ulf_delay_ref = -1;
      ulf_count = 0;
      tp_count = 0;
      tp_u0 = NEVER;
      tp_u1 = NEVER;
      tp_t0 = NEVER;
      tp_t1 = NEVER;
      tp_bad = 0;
      flags_exact = 1;
      for (int c = 0; c < 32; c++) cflags[c] = 0;
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 128; a++) begin
          dlr_v[b][a] = 0;
          dlr_unk[b][a] = 0;
        end
      regs_default();
      dl_swap_u.push_back(-NEVER);
      tz = new;
      dl_swap_t.push_back(tz);
      ul_swap_u.push_back(-NEVER);
      tz = new;
      ul_swap_t.push_back(tz);
    endfunction

    // reporting

    function void fail(string s);
      errors++;
      if (errors <= max_prints) $display("error: %0.1f ns: %s", $realtime, s);
      if (errors == max_prints) $display("error: further errors not printed");
    endfunction

    function void note(string s);
      $display("note: %0.1f ns: %s", $realtime, s);
    endfunction

    function void dbg(string s);
      if (verbose) $display("debug: %0.1f ns: %s", $realtime, s);
    endfunction

    // numbering

    function int x_of(int u);
      return md(u, 256);
    endfunction

    function int hfn_of(int u);
      return md(fdiv(u, 256), 150);
    endfunction

    // HFN that the core counts for upstream frame u; the frame whose Z.64.0
    // carries a new HFN is still counted with the old one
    function int up_hfn(int u);
      int h;
      h = fdiv(u, 256);
      foreach (hfn_step_u[i]) if (u > hfn_step_u[i] + 64) h += hfn_step_d[i];
      return md(h, 150);
    endfunction

    // HFN of upstream TX frame t, built in core frame cfr: the count of that core
    // frame, one less when UL_OFFSET reaches back into the hyperframe before
    function int ul_hfn(int t, int cfr);
      return md(up_hfn(cfr) - (fdiv(t, 256) != fdiv(cfr, 256) ? 1 : 0), 150);
    endfunction

    function bit hfn_step_frame(int u);
      foreach (hfn_step_u[i]) if (u == hfn_step_u[i] + 64) return 1;
      return 0;
    endfunction

    function int up_bfn(int u);
      return md(up_b0 + fdiv(fdiv(u, 256), 150) + (u >= up_bfn_step_u ? up_bfn_step : 0), 4096);
    endfunction

    // BFN that the receiver holds at the start of upstream frame u: the low and
    // high parts come from the last Z.128.0 and Z.192.0 received before that
    // frame, and the whole count steps when HFN 149 ends
    function int up_bfn_held(int u);
      int h;
      bit [11:0] b;
      bit [11:0] g;
      h = fdiv(u, 256);
      b = up_bfn((h - 2) * 256);
      for (int k = h - 1; k <= h; k++) begin
        if (up_hfn((k - 1) * 256 + 255) == 149) b = b + 12'd1;
        g = up_bfn(k * 256);
        if (k * 256 + 128 < u) b[7:0] = g[7:0];
        if (k * 256 + 192 < u) b[11:8] = g[11:8];
      end
      return b;
    endfunction

    function int dn_bfn(int v);
      return md(dn_b0 + fdiv(fdiv(v, 256), 150), 4096);
    endfunction

    // canonical index from HFN and X, closest to a reference index; off is the
    // UL_OFFSET under which an upstream TX frame was numbered
    function int abs_of(int hfn, int x, int ref_u, int off = 0);
      int base;
      int best;
      int cand;
      base = fdiv(ref_u, 256);
      best = NEVER;
      for (int h = base - 80; h <= base + 80; h++) begin
        if (ul_hfn(h * 256 + x, h * 256 + x + off) != hfn) continue;
        cand = h * 256 + x;
        if (best == NEVER || (cand > ref_u ? cand - ref_u : ref_u - cand) < (best > ref_u ? best - ref_u : ref_u - best))
          best = cand;
      end
      return best;
    endfunction

    function int up_at(real t);
      if (!up_started) return -NEVER;
      return up_u0 + int'($floor((t - up_held(t) - up_tstart) / (16.0 * t_up)));
    endfunction

    function int dn_at(real t);
      if (!dn_started) return -NEVER;
      return dn_v0 + int'($floor((t - dn_held(t) - dn_tstart) / (8.0 * t_dn)));
    endfunction

    function real up_time(int u);
      return up_after_holds(up_tstart + real'(u - up_u0) * 16.0 * t_up);
    endfunction

    function real dn_time(int v);
      return dn_after_holds(dn_tstart + real'(v - dn_v0) * 8.0 * t_dn);
    endfunction

    // first frame at or after time t with X = 0
    function int up_next_k(real t);
      int u;
      u = up_at(t);
      while (up_time(u) < t || x_of(u) != 0) u++;
      return u;
    endfunction

    function int dn_next_k(real t);
      int v;
      v = dn_at(t);
      while (dn_time(v) < t || x_of(v) != 0) v++;
      return v;
    endfunction

    // slot content

    function bit [29:0] up_slot(int u, int s);
      bit [31:0] h;
      h = hash3(seed ^ 32'h1111, u, s);
      return h[29:0];
    endfunction

    function bit [29:0] dn_slot(int v, int s);
      bit [31:0] h;
      h = hash3(seed ^ 32'h2222, v, s);
      return h[29:0];
    endfunction

    // registers

    function void regs_default();
      regs.delete();
      for (int a = 0; a < 'h80; a++) regs[a] = reg_default(a);
      cnt.delete();
      for (int a = R_CRC_ERRORS; a <= R_DN_MISSED; a++) begin
        cnt[a] = 0;
        cnt_exact[a] = 1;
      end
      cnt_exact[R_DN_MISSED] = 0;
      for (int c = 0; c < 32; c++) cflags[c] = 0;
      slips = 0;
      slips_on = 0;
    endfunction

    function bit [15:0] reg_at(int a, int u);
      for (int i = rhist.size() - 1; i >= 0; i--) begin
        if (rhist[i].u_eff > u) continue;
        if (rhist[i].addr == -1) return reg_default(a);
        if (rhist[i].addr == a) return rhist[i].value;
      end
      return reg_default(a);
    endfunction

    function void reg_set(int a, bit [15:0] v, int u_eff);
      adm_reg_change r;
      r = new;
      r.addr = a;
      r.u_eff = u_eff;
      r.value = v;
      rhist.push_back(r);
      regs[a] = v;
    endfunction

    function int vs_first_at(int u);
      bit [15:0] v;
      v = reg_at(R_VS_RANGE, u);
      return v[5:0] < 16 ? 16 : int'(v[5:0]);
    endfunction

    function int vs_last_at(int u);
      bit [15:0] v;
      v = reg_at(R_VS_RANGE, u);
      return int'(v[13:8]);
    endfunction

    function bit is_vendor(int u, int x);
      int ns;
      int f;
      int l;
      ns = x % 64;
      f = vs_first_at(u);
      l = vs_last_at(u);
      return l >= f && ns >= f && ns <= l;
    endfunction

    function bit carrier_en(int c, int u);
      bit [15:0] v;
      if (c >= num_carriers) return 0;
      v = reg_at(R_CARRIER_CFG + c, u);
      return v[15];
    endfunction

    function int carrier_base(int c, int u);
      bit [15:0] v;
      v = reg_at(R_CARRIER_CFG + c, u);
      return int'(v[8:0]);
    endfunction

    function int carrier_size(int c, int u);
      bit [15:0] v;
      v = reg_at(R_CARRIER_SIZE + c, u);
      return int'(v[9:0]);
    endfunction

    function void count(int a);
      if (cnt[a] < 16'hFFFF) cnt[a] = cnt[a] + 1;
    endfunction

    function bit [15:0] reg_read_value(int a);
      bit [15:0] v;
      if (a >= R_CRC_ERRORS && a <= R_DN_MISSED) return cnt[a];
      if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + 32) return {12'h0, cflags[a - R_CARRIER_FLAGS]};
      if (a == R_SWAP_HFN) return last_target;
      if (a == R_FIFO_SLIPS) return {12'h0, slips};
      v = regs.exists(a) ? regs[a] : 16'h0;
      if (a == R_VS_RANGE && v[5:0] < 16) v[5:0] = 16;
      return v;
    endfunction

    function bit reg_read_exact(int a);
      if (a == R_STATUS || a == R_DN_TX_FILL || a == R_DN_RX_ARRIVAL) return 0;
      if (a >= R_CRC_ERRORS && a <= R_DN_MISSED) return cnt_exact[a];
      if (a >= R_CARRIER_FLAGS && a < R_CARRIER_FLAGS + 32) return flags_exact;
      return 1;
    endfunction

    // tables

    function adm_table dl_table_at(int u);
      for (int i = dl_swap_u.size() - 1; i >= 0; i--)
        if (dl_swap_u[i] <= u) return dl_swap_t[i];
      return dl_swap_t[0];
    endfunction

    function adm_table ul_table_at(int t);
      for (int i = ul_swap_u.size() - 1; i >= 0; i--)
        if (ul_swap_u[i] <= t) return ul_swap_t[i];
      return ul_swap_t[0];
    endfunction

    // delay applied by the downstream framer in frame u, the register value at its last start
    function int dl_delay_at(int u);
      int s;
      s = -NEVER;
      foreach (framer_start_u[i]) if (framer_start_u[i] <= u) s = framer_start_u[i];
      return reg_at(R_DL_DELAY, s == -NEVER ? u : s);
    endfunction

    function bit busy_at(int u);
      return u <= busy_end_u;
    endfunction

    // resets and restarts, called by the bench with the times it used

    function void core_reset(real t_assert);
      int u;
      adm_reg_change r;
      adm_table tz;
      u = up_at(t_assert);
      engine_stop(t_assert, 1);
      dn_loss(t_assert);
      r = new;
      r.addr = -1;
      r.u_eff = u + 1;
      rhist.push_back(r);
      regs_default();
      last_target = 0;
      dl_shadow = new;
      ul_shadow = new;
      while (dl_swap_u.size() > 1 && dl_swap_u[$] > u) begin
        void'(dl_swap_u.pop_back());
        void'(dl_swap_t.pop_back());
      end
      while (ul_swap_u.size() > 1 && ul_swap_u[$] > u) begin
        void'(ul_swap_u.pop_back());
        void'(ul_swap_t.pop_back());
      end
      dl_swap_u.push_back(u + 1);
      tz = new;
      dl_swap_t.push_back(tz);
      ul_swap_u.push_back(u + 1);
      tz = new;
      ul_swap_t.push_back(tz);
      commit_u = -1;
      busy_end_u = -NEVER;
      ul_target_t = -NEVER;
      fwd_free_u = -NEVER;
      fwd_q.delete();
      dmap_ok = 0;
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 128; a++) begin
          dlr_v[b][a] = 0;
          dlr_unk[b][a] = 0;
        end
      eng_stale = 0;
      flags_exact = 1;
    endfunction

    // upstream loss: core frames stop
    function void engine_stop(real t_assert, bit core);
      int u;
      u = up_at(t_assert) - 1;
      if (ldl_follow && !core && eng_on) ldl_cut_take(u + 1, t_assert);
      if (eng_on && u < eng_stop) eng_stop = u;
      if (eng_stop != NEVER) eng_stop_prev = eng_stop;
      eng_on = 0;
      eng_wait = 0;
      fill_ok = 0;
      drain_q.delete();
      ldl_resync = 1;
      ldl_resync_p = NEVER;
      ulm_state = 0;
      dlm_state = 0;
      ulp_w.delete();
      dlp_w.delete();
      if (!core) eng_stale = 1;
      loc_valid_q = NEVER;
      dbg($sformatf("engine stop at frame %0d", eng_stop));
    endfunction

    // drops of the period in progress at a loss of sync, as far as the slot
    // engine may have written them
    function void ldl_cut_take(int u, real t);
      adm_drain d;
      int n;
      ldl_cut = null;
      void'(dl_get(u));
      d = new;
      d.cut = 1;
      if (fill_ok) begin
        d.p = fill_p;
        for (int c = 0; c < 32; c++) begin
          n = fill_data[c].size();
          for (int i = 0; i < n; i++) begin
            d.data.push_back(fill_data[c][i]);
            d.dest.push_back(5'(c));
            d.last.push_back(i == n - 1);
            d.src_u.push_back(fill_u[c][i]);
            d.src_s.push_back(fill_s[c][i]);
          end
        end
      end else if (drain_q.size() > 0 && drain_q[$].p == fdiv(u, 16) && drain_q[$].pos == 0) begin
        d.p = drain_q[$].p;
        d.data = drain_q[$].data;
        d.dest = drain_q[$].dest;
        d.last = drain_q[$].last;
        d.src_u = drain_q[$].src_u;
        d.src_s = drain_q[$].src_s;
      end else d.p = fdiv(u, 16);
      ldl_cut = d;
      ldl_hold_from = t + 10000.0;
      ldl_hold_t.delete();
      ldl_hold_data.delete();
      ldl_hold_dest.delete();
      ldl_hold_last.delete();
    endfunction

    // the upstream port can sync from the release on; the first frame of the
    // new epoch must be the second hyperframe start seen, or one hyperframe later
    function void engine_restart(real t_early, real t_late);
      int k1;
      int k2;
      k1 = up_next_k(t_early);
      k2 = up_next_k(t_late + 1500.0);
      eng_cand.delete();
      eng_cand.push_back(k1 + 256);
      if (k2 != k1) eng_cand.push_back(k2 + 256);
      eng_cand.push_back(k1 + 512);
      if (k2 != k1) eng_cand.push_back(k2 + 512);
      eng_wait = 1;
      eng_on = 0;
      dbg($sformatf("engine restart candidates %0d %0d", k1 + 256, k2 + 256));
    endfunction

    // a loss by missing K28.5 words leaves the hunt running, so it finds the next
    // hyperframe start, and the first TX frame is the second hyperframe start after it
    function void engine_relock(int k_lost);
      eng_cand.delete();
      eng_cand.push_back(k_lost + 768);
      eng_wait = 1;
      eng_on = 0;
    endfunction

    function void engine_start(int u);
      bit ok;
      ok = 0;
      foreach (eng_cand[i]) if (eng_cand[i] == u) ok = 1;
      if (!ok) fail($sformatf("downstream TX started at frame HFN %0d X %0d, not at the second hyperframe start after the upstream restart",
                              hfn_of(u), x_of(u)));
      eng_on = 1;
      eng_wait = 0;
      eng_first = u;
      eng_stop = NEVER;
      framer_start_u.push_back(u);
      // the slot engines run from the sync, one hyperframe before the first TX frame
      dl_next = u - 256;
      ul_next = u;
      fill_ok = 0;
      // the drains before this point went by unjudged; resync on the next one
      ldl_resync = 1;
      ldl_resync_p = fdiv(up_at($realtime) - 1, 16);
      ldl_resync_t = up_time(16 * (ldl_resync_p + 1)) + 15.0 * t_up - 6.0 * t_core;
      ldl_skipped = 0;
      loc_q = -NEVER;
      loc_valid_q = NEVER;
      quiet_ul = 0;
      quiet_dl = 0;
      quiet_ldl = 0;
      if (eng_stale)
        for (int b = 0; b < 2; b++)
          for (int a = 0; a < 128; a++)
            if (dlr_v[b][a] || dlr_unk[b][a] > 0) dlr_unk[b][a] = 2;
      note($sformatf("upstream in sync, core frames from HFN %0d X %0d", hfn_of(u), x_of(u)));
      if (ldl_follow && ldl_cut != null) ldl_replay();
    endfunction

    // the cut period drains at the first period start after the relock, then
    // every period from the first processed one; the beats held so far are judged now
    function void ldl_replay();
      real ht[$];
      bit [31:0] hd[$];
      bit [4:0] hs[$];
      bit hl[$];
      drain_q.delete();
      drain_q.push_back(ldl_cut);
      ldl_cut = null;
      ldl_resync = 0;
      ht = ldl_hold_t;
      hd = ldl_hold_data;
      hs = ldl_hold_dest;
      hl = ldl_hold_last;
      ldl_hold_t.delete();
      ldl_hold_data.delete();
      ldl_hold_dest.delete();
      ldl_hold_last.delete();
      foreach (ht[i]) loc_dl_beat(ht[i], hd[i], hs[i], hl[i]);
    endfunction

    function void ul_mon_reset();
      ulm_state = 0;
      ulm_lab = 0;
      ulm_pend.delete();
      ulp_w.delete();
    endfunction

    function void dl_mon_reset();
      dlm_state = 0;
      dlm_lab = 0;
      dlm_pend.delete();
      dlm_zq.delete();
      dlp_w.delete();
    endfunction

    // first TX period whose local samples are all accepted while core frames run
    function int loc_first_q();
      int off;
      if (!eng_on) return NEVER;
      off = reg_at(R_UL_OFFSET, eng_first);
      return fdiv(eng_first - off + 15, 16) + 1;
    endfunction

    function void dn_loss(real t_assert);
      int v;
      if (dn_ep.size() == 0) return;
      if (dn_ep[$].end_max != NEVER) return;
      v = dn_at(t_assert);
      dn_ep[$].end_min = v - 2;
      dn_ep[$].end_max = v + 1;
    endfunction

    function void dn_restart(real t_early, real t_late);
      adm_dn_epoch e;
      int k1;
      int k2;
      k1 = dn_next_k(t_early);
      k2 = dn_next_k(t_late + 1500.0);
      e = new;
      e.first_min = k1 + 256;
      e.first_max = k2 + 256 + 1;
      dn_ep.push_back(e);
      dbg($sformatf("downstream restart, sync from %0d..%0d", e.first_min, e.first_max));
    endfunction

    // 1: written, 0: not, 2: uncertain; frame v read by the core, looked up when frame d1 is the newest
    function int dn_state(int v, int d1);
      foreach (dn_ep[i]) begin
        adm_dn_epoch e;
        e = dn_ep[i];
        if (v < e.first_min || v > e.end_max) continue;
        if (d1 > e.end_max) return 0;
        if (v > e.first_max && v < e.end_min && d1 < e.end_min) return 1;
        return 2;
      end
      return 0;
    endfunction

    // downstream sync at time t: 1 in, 0 out, 2 uncertain
    function int dn_sync_at(real t);
      int v;
      v = dn_at(t);
      foreach (dn_ep[i]) begin
        adm_dn_epoch e;
        e = dn_ep[i];
        if (v < e.first_min - 1 || v > e.end_max + 1) continue;
        if (v > e.first_max + 1 && v < e.end_min) return 1;
        return 2;
      end
      return 0;
    endfunction

    // store of the other port written for a whole hyperframe since sync
    function int dn_store_state(int d1);
      foreach (dn_ep[i]) begin
        adm_dn_epoch e;
        e = dn_ep[i];
        if (d1 < e.first_min - 1 || d1 > e.end_max + 1) continue;
        if (d1 >= e.slip_at) return 3;
        if (d1 >= e.end_min) return 2;
        if (d1 > e.first_max + 257) return 1;
        if (d1 < e.first_min + 254) return 0;
        return 2;
      end
      return 0;
    endfunction

    // upstream RX generator

    function void up_next(real t, output bit [31:0] d, output bit [3:0] k);
      int w;
      if (!up_started) begin
        up_started = 1;
        up_tstart = t;
        up_n = 0;
      end
      w = up_n % 16;
      if (w == 0) up_build(up_u0 + up_n / 16, t);
      d = up_fw[w];
      k = up_fk[w];
      up_n++;
    endfunction

    function void up_build(int u, real t);
      bit [479:0] st;
      bit [31:0] cw;
      up_u = u;
      up_t0[u] = t;
      cw = up_make_cw(u);
      up_fk[0] = x_of(u) == 0 ? 4'b1000 : 4'b0000;
      if (x_of(u) == 0 && up_k_plan.size() > 0)
        if (up_k_plan.pop_front()) begin
          cw = 32'h0;
          up_fk[0] = 4'b0000;
        end
      up_cw[u] = cw;
      if (x_of(u) == 0) begin
        if (up_fk[0] == 4'b0000 && up_k_missed) begin
          up_lost_u[u] = 1;
          for (int s = 0; s < 16; s++) up_lost_slot[slot_sample(up_slot(u, s))] = u * 16 + s;
        end
        up_k_missed = up_fk[0] == 4'b0000;
      end
      for (int s = 0; s < 16; s++) st[479 - 30 * s -: 30] = up_slot(u, s);
      up_fw[0] = cw;
      for (int j = 1; j < 16; j++) begin
        up_fw[j] = st[479 - 32 * (j - 1) -: 32];
        up_fk[j] = 4'b0000;
      end
    endfunction

    function bit [31:0] up_make_cw(int u);
      int x;
      int ns;
      bit [7:0] hb;
      bit [11:0] bf;
      bit [31:0] h;
      bit [15:0] lo;
      x = x_of(u);
      ns = x % 64;
      hb = up_hfn(u + 1);
      bf = up_bfn(u);
      h = hash3(seed ^ 32'h3333, u, 7);
      if (x == 0) return UP_SYNC;
      if (x == 64) return {hb, 24'h0};
      if (x == 128) return {bf[7:0], 24'h0};
      if (x == 192) return {4'h0, bf[11:8], 24'h0};
      if (snd_vs_last >= snd_vs_first && ns >= snd_vs_first && ns <= snd_vs_last) begin
        lo = up_vendor(u);
        return {junk_hi ? h[31:16] : 16'h0, lo};
      end
      return junk_cw ? h : 32'h0;
    endfunction

    function bit [15:0] up_vendor(int u);
      adm_packet p;
      bit [15:0] w;
      if (up_gap > 0) begin
        up_gap--;
        return 16'h0;
      end
      if (up_pq.size() == 0) return 16'h0;
      p = up_pq[0];
      w = p.w[up_pq_pos];
      up_pq_pos++;
      if (up_pq_pos == p.w.size()) begin
        void'(up_pq.pop_front());
        up_pq_pos = 0;
        up_gap = p.gap;
        up_packet_done(p, u);
      end
      return w;
    endfunction

    // downstream RX generator (the next radio)

    function void dn_next(real t, output bit [31:0] d, output bit [3:0] k);
      int w;
      if (!dn_started) begin
        dn_started = 1;
        dn_tstart = t;
        dn_n = 0;
      end
      w = dn_n % 8;
      if (w == 0) dn_build(dn_v0 + dn_n / 8, t);
      d = dn_fw[w];
      k = dn_fk[w];
      dn_n++;
    endfunction

    function void dn_build(int v, real t);
      bit [239:0] st;
      bit [15:0] cw;
      dn_v = v;
      dn_t0[v] = t;
      cw = dn_make_cw(v);
      dn_fk[0] = x_of(v) == 0 ? 4'b1000 : 4'b0000;
      if (x_of(v) == 0 && dn_k_plan.size() > 0)
        if (dn_k_plan.pop_front()) begin
          cw = 16'h0;
          dn_fk[0] = 4'b0000;
        end
      dn_cw[v] = cw;
      for (int s = 0; s < 8; s++) st[239 - 30 * s -: 30] = dn_slot(v, s);
      dn_fw[0] = {cw, st[239 -: 16]};
      for (int j = 1; j < 8; j++) begin
        dn_fw[j] = st[223 - 32 * (j - 1) -: 32];
        dn_fk[j] = 4'b0000;
      end
    endfunction

    function bit [15:0] dn_make_cw(int v);
      int x;
      int ns;
      bit [7:0] hb;
      bit [11:0] bf;
      bit [31:0] h;
      x = x_of(v);
      ns = x % 64;
      hb = hfn_of(v);
      bf = dn_bfn(v);
      h = hash3(seed ^ 32'h4444, v, 9);
      if (x == 0) return DN_SYNC;
      if (x == 64) return {hb, 8'h0};
      if (x == 128) return {bf[7:0], 8'h0};
      if (x == 192) return {4'h0, bf[11:8], 8'h0};
      if (x == 130) return {3'b000, 1'b1, h[3:0], 8'h0};
      if (snd_vs_last >= snd_vs_first && ns >= snd_vs_first && ns <= snd_vs_last) return dn_vendor(v);
      return junk_cw ? h[15:0] : 16'h0;
    endfunction

    function bit [15:0] dn_vendor(int v);
      adm_packet p;
      bit [15:0] w;
      if (dn_gap > 0) begin
        dn_gap--;
        return 16'h0;
      end
      if (dn_pq.size() == 0) return 16'h0;
      p = dn_pq[0];
      w = p.w[dn_pq_pos];
      dn_pq_pos++;
      if (dn_pq_pos == p.w.size()) begin
        void'(dn_pq.pop_front());
        dn_pq_pos = 0;
        dn_gap = p.gap;
        dn_packet_done(p, v);
      end
      return w;
    endfunction

    // packets sent by the bench

    function int new_seq();
      seq_next = (seq_next + 1) % 32;
      return seq_next;
    endfunction

    function adm_packet pkt_write_reg(int hop, int addr, bit [15:0] data[$], bit commit = 0);
      adm_packet p;
      p = make_packet(hop, OP_WRITE_REG, data.size() - 1, cmd_word1(commit, new_seq(), addr), data);
      p.id = next_id++;
      return p;
    endfunction

    function adm_packet pkt_write_table(int hop, int addr, bit [15:0] data[$], bit commit = 0);
      adm_packet p;
      p = make_packet(hop, OP_WRITE_TABLE, data.size() - 1, cmd_word1(commit, new_seq(), addr), data);
      p.id = next_id++;
      return p;
    endfunction

    function adm_packet pkt_read_reg(int hop, int addr);
      adm_packet p;
      bit [15:0] none[$];
      p = make_packet(hop, OP_READ_REG, 0, cmd_word1(0, new_seq(), addr), none);
      p.id = next_id++;
      return p;
    endfunction

    function adm_packet pkt_nop(int hop, bit commit);
      adm_packet p;
      bit [15:0] none[$];
      p = make_packet(hop, OP_NOP, 0, cmd_word1(commit, new_seq(), 0), none);
      p.id = next_id++;
      return p;
    endfunction

    function void send_up(adm_packet p);
      up_pq.push_back(p);
    endfunction

    function int up_queue_words();
      int n;
      n = 0;
      foreach (up_pq[i]) n += up_pq[i].w.size() + up_pq[i].gap;
      return n - up_pq_pos;
    endfunction

    // effect of a packet whose last word was just sent in upstream frame u
    function void up_packet_done(adm_packet p, int u);
      int op;
      up_last_crc_u = u;
      op = p.op();
      dbg($sformatf("up packet done in X %0d: %s", x_of(u), p.str()));
      if (!eng_on) begin
        fail("bench sent a packet while the upstream port is not known to be in sync");
        return;
      end
      if (p.kind == 1) return;
      if (!p.good() || !(op == 1 || op == 2 || op == 3 || op == 4 || op == 8 || op == 9)) begin
        count(R_CRC_ERRORS);
        return;
      end
      if (p.hop() != 0) begin
        forward(p, u);
        return;
      end
      apply(p, u);
    endfunction

    function void forward(adm_packet p, int u);
      adm_fwd_exp e;
      bit [15:0] w0;
      int start;
      int last;
      int n;
      int x;
      if (u <= fwd_free_u) begin
        count(R_FWD_DROPS);
        dbg("forward buffer full, packet dropped");
        return;
      end
      e = new;
      e.id = p.id;
      foreach (p.w[i]) if (i < p.w.size() - 1) e.w.push_back(p.w[i]);
      w0 = e.w[0];
      w0[11:8] = w0[11:8] - 1;
      e.w[0] = w0;
      e.w.push_back(crc_words(e.w, e.w.size()));
      start = (fdiv(u, 256) + 1) * 256;
      while (!is_vendor(start, x_of(start))) start++;
      e.start_u = start;
      n = 0;
      last = start;
      for (int f = start; n < e.w.size(); f++)
        if (is_vendor(f, x_of(f))) begin
          n++;
          last = f;
        end
      fwd_free_u = last;
      fwd_q.push_back(e);
      dbg($sformatf("forward expected from HFN %0d X %0d", hfn_of(start), x_of(start)));
    endfunction

    function void write_reg(int a, bit [15:0] v, int u_eff);
      int k;
      k = reg_kind(a, num_carriers);
      if (k == K_RW) reg_set(a, v & reg_mask(a), u_eff);
      else if (k == K_CNT) begin
        cnt[a] = 0;
        cnt_exact[a] = 1;
      end else if (k == K_W1C && a == R_FIFO_SLIPS) begin
        slips = (slips & ~v[3:0]) | slips_on;
      end else if (k == K_W1C) cflags[a - R_CARRIER_FLAGS] = cflags[a - R_CARRIER_FLAGS] & ~v[3:0];
    endfunction

    // both swaps are found by the target HFN, which an HFN step can skip or bring
    // early, so the steps must be planned before the commit
    function void do_commit(int u);
      int u_swap;
      int t_swap;
      int off;
      last_target = md(up_hfn(u) + 1, 150);
      off = reg_at(R_UL_OFFSET, u + 1);
      u_swap = (fdiv(u, 256) + 1) * 256;
      for (int i = 0; i < 151 && up_hfn(u_swap) != last_target; i++) u_swap += 256;
      t_swap = (fdiv(u - off, 256) + 1) * 256;
      for (int i = 0; i < 151 && ul_hfn(t_swap, t_swap + off) != last_target; i++) t_swap += 256;
      dl_swap_u.push_back(u_swap);
      dl_swap_t.push_back(dl_shadow.copy());
      ul_swap_u.push_back(t_swap);
      ul_swap_t.push_back(ul_shadow.copy());
      ul_target_t = t_swap;
      commit_u = u;
      busy_end_u = (u_swap > t_swap + off ? u_swap : t_swap + off) + 16;
      note($sformatf("commit accepted in HFN %0d X %0d, target HFN %0d", hfn_of(u), x_of(u), last_target));
    endfunction

    function void apply(adm_packet p, int u);
      int op;
      int n;
      int a0;
      int k;
      int status;
      int aop;
      bit op_either;
      bit hfn_either;
      bit dchk;
      bit [15:0] rd;
      bit [7:0] hfn;
      bit busy;
      adm_ack_exp e;
      op = p.op();
      n = data_words(op, p.len());
      a0 = p.addr();
      status = 0;
      aop = OP_ACK;
      op_either = 0;
      hfn_either = 0;
      dchk = 0;
      rd = 0;
      hfn = 0;
      busy = busy_at(u);
      if ((op == OP_WRITE_TABLE || p.commit()) && (u == busy_end_u || u == busy_end_u + 1))
        fail($sformatf("bench: packet completes at the end of the busy window (X %0d), outcome ambiguous", x_of(u)));
      case (op)
        OP_WRITE_REG: begin
          for (int i = 0; i < n; i++) begin
            k = reg_kind(a0 + i, num_carriers);
            if (!(k == K_RW || k == K_CNT || k == K_W1C)) status = 2;
          end
          if (status == 0 && p.commit() && busy) status = 1;
          if (status == 0)
            for (int i = 0; i < n; i++) write_reg(a0 + i, p.w[2 + i], u + 1);
        end
        OP_WRITE_TABLE: begin
          for (int i = 0; i < n; i++)
            if (reg_kind(a0 + i, num_carriers) != K_TABLE) status = 2;
          if (status == 0 && busy) status = 1;
          if (status == 0)
            for (int i = 0; i < n; i++) begin
              if (a0 + i < 'h200) dl_shadow.e[a0 + i - 'h100] = p.w[2 + i];
              else ul_shadow.e[a0 + i - 'h200] = p.w[2 + i];
            end
        end
        OP_READ_REG: begin
          if (a0 >= R_CARRIER_FLAGS && a0 < R_CARRIER_FLAGS + 32 && eng_on) begin
            void'(dl_get(u - 1));
            void'(ul_get(u - 1));
          end
          k = reg_kind(a0, num_carriers);
          if (k == K_NONE || k == K_TABLE) begin
            status = 2;
            op_either = 1;
          end else begin
            aop = OP_ACK_READ;
            rd = reg_read_value(a0);
            dchk = reg_read_exact(a0);
            if (p.commit() && busy) begin
              status = 1;
              aop = OP_ACK;
            end
          end
        end
        OP_NOP: begin
          if (p.commit() && busy) status = 1;
        end
        default: status = 2;
      endcase
      if (p.commit()) begin
        if (status == 0) begin
          do_commit(u);
          hfn = last_target;
        end else hfn_either = 1;
      end
      e = new;
      e.id = p.id;
      e.from_dn = 0;
      e.hop = 0;
      e.op = aop;
      e.op_either = op_either;
      e.commit = p.commit();
      e.seq = p.seq();
      e.status = status;
      e.hfn = hfn;
      e.hfn_either = hfn_either;
      e.data = rd;
      e.data_check = dchk;
      e.may_drop = ack_drop_ok;
      own_q.push_back(e);
      acks[e.id] = e;
    endfunction

    // the next radio answers what it receives
    function void dn_respond(bit [15:0] w[$]);
      adm_packet p;
      bit [15:0] d[$];
      int op;
      bit [7:0] h;
      if (!dn_answer) return;
      op = w[0][7:4];
      h = w[1][15] ? 8'(w[0][11:8] * 7 + 3) : 8'h0;
      if (op == OP_READ_REG) begin
        d.push_back({6'h0, w[1][9:0]} ^ 16'h5A5A);
        p = make_packet(w[0][11:8], OP_ACK_READ, 0, {w[1][15:10], dn_answer_status, h}, d);
      end else if (op == OP_WRITE_REG || op == OP_WRITE_TABLE || op == OP_NOP)
        p = make_packet(w[0][11:8], OP_ACK, 0, {w[1][15:10], dn_answer_status, h}, d);
      else return;
      p.id = next_id++;
      dn_pq.push_back(p);
    endfunction

    function void dn_packet_done(adm_packet p, int v);
      adm_ack_exp e;
      int op;
      op = p.op();
      // cut by a loss of sync, or complete and no acknowledgement: counted once either way
      if (p.kind == 2) begin
        count(R_CRC_ERRORS);
        return;
      end
      if (dn_state(v, v) != 1) begin
        fail("bench sent a downstream packet while the downstream port is not known to be in sync");
        return;
      end
      // an ACK_READ carries exactly one data word
      if (!p.good() || !(op == OP_ACK || op == OP_ACK_READ) || (op == OP_ACK_READ && p.len() != 0)) begin
        count(R_CRC_ERRORS);
        return;
      end
      e = new;
      e.id = p.id;
      e.from_dn = 1;
      e.hop = p.hop() + 1;
      e.op = op;
      e.commit = p.w[1][15];
      e.seq = p.w[1][14:10];
      e.status = p.w[1][9:8];
      e.hfn = p.w[1][7:0];
      e.data = op == OP_ACK_READ ? p.w[2] : 16'h0;
      e.data_check = 1;
      e.may_drop = ack_drop_ok;
      dnack_q.push_back(e);
      acks[e.id] = e;
    endfunction

    function bit acks_pending();
      foreach (own_q[i]) if (!own_q[i].done) return 1;
      foreach (dnack_q[i]) if (!dnack_q[i].done) return 1;
      return 0;
    endfunction

    function bit ack_done(int id);
      if (!acks.exists(id)) return 0;
      return acks[id].done || acks[id].dropped;
    endfunction

    // downlink slot engine, one upstream frame at a time: the downstream framer
    // reads its frame position first, then the frame's slots are written
    function void dl_process(int u);
      adm_dl_exp e;
      adm_table tab;
      int f;
      int p;
      int a;
      int fp;
      int sp;
      int m;
      int b;
      bit [1:0] pt;
      bit tk[2];
      bit unk[2];
      bit [15:0] ent;
      e = new;
      f = md(u, 16);
      p = fdiv(u, 16);
      pt = 2'(md(p, 4));
      // the engine takes no slot of the frame at which sync is declared
      if (ldl_follow && u == eng_first - 256) fill_ok = 0;
      else if (f == 0 || (ldl_follow && u == eng_first - 255)) begin
        fill_ok = 1;
        fill_p = p;
        fill_en = 0;
        for (int c = 0; c < 32; c++) begin
          fill_data[c].delete();
          fill_u[c].delete();
          fill_s[c].delete();
          fill_cnt[c] = 0;
          if (carrier_en(c, u)) fill_en[c] = 1;
        end
      end else if (fill_ok && fill_p != p) fill_ok = 0;
      for (int s2 = 0; s2 < 8; s2++) begin
        a = f * 8 + s2;
        for (int bk = 0; bk < 2; bk++) begin
          tk[bk] = 0;
          unk[bk] = 0;
          if (dlr_unk[bk][a] > 0) begin
            unk[bk] = 1;
            dlr_unk[bk][a]--;
            if (dlr_unk[bk][a] == 0) dlr_v[bk][a] = 0;
          end else if (dlr_v[bk][a] && dlr_tag[bk][a] == pt) begin
            tk[bk] = 1;
            dlr_v[bk][a] = 0;
          end else if (!(dlr_v[bk][a] && dlr_tag[bk][a] == pt + 2'd1)) dlr_v[bk][a] = 0;
        end
        e.lenient[s2] = unk[0] || (unk[1] && !tk[0]);
        if (tk[0]) begin
          e.slot[s2] = dlr_d[0][a];
          e.src_u[s2] = dlr_su[0][a];
          e.src_s[s2] = dlr_ss[0][a];
        end else if (tk[1]) begin
          e.slot[s2] = dlr_d[1][a];
          e.src_u[s2] = dlr_su[1][a];
          e.src_s[s2] = dlr_ss[1][a];
        end else begin
          e.slot[s2] = 0;
          e.src_u[s2] = -NEVER;
          e.src_s[s2] = -1;
        end
      end
      tab = dl_table_at(u);
      for (int s = 0; s < 16; s++) begin
        ent = tab.e[s * 16 + f];
        if (ent[15]) begin
          fp = ent[13:10];
          sp = ent[9:7];
          m = md(fp - f, 16);
          b = s % 2;
          a = fp * 8 + sp;
          dlr_v[b][a] = 1;
          dlr_tag[b][a] = 2'(md(fdiv(u + m, 16), 4));
          dlr_d[b][a] = up_slot(u, s);
          dlr_unk[b][a] = 0;
          dlr_su[b][a] = u;
          dlr_ss[b][a] = s;
          if (tp_count && u >= tp_u0 && u < tp_u1) tp_fwd_req[u] = tp_fwd_req[u] | (16'h1 << s);
        end
        // the port hunts from word 0 of the second missing K28.5, so that frame
        // still opens its period but drops nothing
        if (ent[14] && !up_lost_u.exists(u)) drop(u, s, ent[6:2]);
      end
      dl_exps[u] = e;
      if (f == 15 && fill_ok) drain_finish();
    endfunction

    function void drop(int u, int s, int c);
      if (!fill_ok) return;
      if (c >= num_carriers) return;
      if (!fill_en[c]) return;
      if (fill_cnt[c] >= carrier_size(c, fill_p * 16)) begin
        cflags[c][0] = 1;
        return;
      end
      fill_cnt[c]++;
      fill_data[c].push_back(slot_sample(up_slot(u, s)));
      fill_u[c].push_back(u);
      fill_s[c].push_back(s);
    endfunction

    function void drain_finish();
      adm_drain d;
      int n;
      d = new;
      d.p = fill_p;
      for (int c = 0; c < 32; c++) begin
        n = fill_data[c].size();
        if (n == 0) continue;
        d.carriers[c] = 1;
        for (int i = 0; i < n; i++) begin
          d.data.push_back(fill_data[c][i]);
          d.dest.push_back(5'(c));
          d.last.push_back(i == n - 1);
          d.src_u.push_back(fill_u[c][i]);
          d.src_s.push_back(fill_s[c][i]);
          if (tp_count && fill_u[c][i] >= tp_u0 && fill_u[c][i] < tp_u1)
            tp_drop_req[fill_u[c][i]] = tp_drop_req[fill_u[c][i]] | (16'h1 << fill_s[c][i]);
        end
      end
      drain_q.push_back(d);
      fill_ok = 0;
    endfunction

    function adm_dl_exp dl_get(int u);
      if (!eng_on || u < eng_first - 256) return null;
      while (dl_next <= u) begin
        dl_process(dl_next);
        dl_next++;
      end
      if (!dl_exps.exists(u)) return null;
      return dl_exps[u];
    endfunction

    // process every frame whose core frame has started by time t
    function void dl_catch_up(real t);
      int u;
      if (!eng_on) return;
      u = up_at(t - 16.0 * t_up - 4.0 * t_core);
      if (u >= dl_next) void'(dl_get(u));
    endfunction

    // downstream read mapping: frame v read by core frame v - dmap_k
    function void dmap_set(int arr, int off, real t_now);
      int v;
      int cv;
      int best;
      real tv;
      real err;
      real best_err;
      real tc;
      int lr;
      bit same;
      v = dn_at(t_now) - 4;
      tv = dn_time(v) + 8.0 * t_dn;
      best_err = 1.0e9;
      best = 0;
      cv = up_at(tv);
      for (int c = cv - 3; c <= cv + 3; c++) begin
        tc = up_time(c) + 16.0 * t_up + real'(arr) * t_core;
        err = tc > tv ? tc - tv : tv - tc;
        if (err < best_err) begin
          best_err = err;
          best = c;
        end
      end
      if (best_err > 5.0 * t_core)
        fail($sformatf("DN_RX_ARRIVAL %0d is %0.1f core cycles from the arrival seen at the pins", arr, best_err / t_core));
      lr = int'(16.0 * t_up / t_core + 0.5);
      same = off >= arr + 4;
      if (!same && off + lr - arr < 4) fail($sformatf("bench: DN_RX_OFFSET %0d too close to DN_RX_ARRIVAL %0d", off, arr));
      dmap_k = v - (best + (same ? 0 : 1));
      dmap_ok = 1;
      off_reg = off;
      note($sformatf("DN_RX_ARRIVAL %0d, DN_RX_OFFSET %0d, downstream frame read %0s core frame it arrives in",
                     arr, off, same ? "in the" : "one after the"));
    endfunction

    // core clock edges
    function void core_edge(real t);
      core_t.push_back(t);
      if (core_t.size() > 65536) void'(core_t.pop_front());
    endfunction

    function int edges_to(real t);
      int lo;
      int hi;
      int mid;
      lo = 0;
      hi = core_t.size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (core_t[mid] <= t) lo = mid + 1;
        else hi = mid;
      end
      return lo;
    endfunction

    // DN_RX_ARRIVAL of downstream frame v: core edges from the write of the core
    // frame's sixteenth word to the write of v's eighth, less one, as both RX FIFOs
    // take equally long and cycle 0 comes one edge after the words show
    function int arrival_of(int v, real du, real dd);
      real td;
      int c1;
      int n;
      if (!dn_t0.exists(v + 1)) return -1;
      td = dn_t0[v + 1] + dd;
      c1 = up_at(td);
      for (int c = c1 + 1; c >= c1 - 3; c--) begin
        if (!up_t0.exists(c + 1)) continue;
        n = edges_to(td) - edges_to(up_t0[c + 1] + du);
        if (n >= 1) return n - 1;
      end
      return -1;
    endfunction

    // a read sent at t0 and answered at t1 names a frame completed in between or
    // just before. An arrival in the cycle that reads the frame at cd = 0 is not
    // recorded and leaves the value of an earlier frame.
    function void arrival_check(int arr, real t0, real t1, string what);
      int off;
      int v;
      int a;
      bit ok;
      bit at_read;
      bit found;
      bit seen[int];
      string s;
      off = reg_read_value(R_DN_RX_OFFSET) % 16;
      ok = 0;
      found = 0;
      v = dn_at(t1) - 1;
      for (int n = 0; n < 64 && !found; n++) begin
        at_read = 0;
        // either order for a core edge at the instant of a write
        for (int e = 0; e < 4; e++) begin
          a = arrival_of(v, e[0] ? 0.0004 : -0.0004, e[1] ? 0.0004 : -0.0004);
          if (a < 0) continue;
          if (a == off) at_read = 1;
          else begin
            seen[a] = 1;
            if (a == arr) ok = 1;
          end
        end
        found = v < dn_at(t0) - 1 && !at_read;
        v--;
      end
      if (ok) return;
      // with port clocks locked to the core clock every frame may complete in its
      // read cycle, and the register then still holds a value from long before
      if (!found) begin
        note($sformatf("%s: DN_RX_ARRIVAL %0d not judged, every recent frame completes in the read cycle", what, arr));
        return;
      end
      s = "";
      foreach (seen[i]) s = {s, s == "" ? "" : " or ", $sformatf("%0d", i)};
      fail($sformatf("%s: DN_RX_ARRIVAL reads %0d, the eighth downstream word became visible at core-frame cycle %s",
                     what, arr, s == "" ? "unknown" : s));
    endfunction

    // position offset of the newest fully written downstream frame against the TX frame position
    function int ul_c0();
      int off;
      int t;
      off = reg_at(R_UL_OFFSET, NEVER - 1);
      t = up_u;
      return md(md(t + off - 1 + dmap_k, 16) - md(t, 16), 16);
    endfunction

    function real loc_boundary(int q);
      int off;
      off = reg_at(R_UL_OFFSET, 16 * q + 300);
      return up_time(16 * q + off) + loc_beta;
    endfunction

    // TX period in progress at time t
    function int loc_period_at(real t);
      int q;
      q = fdiv(up_at(t - 16.0 * t_up) - reg_at(R_UL_OFFSET, up_u), 16);
      while (loc_boundary(q) > t) q--;
      while (loc_boundary(q + 1) <= t) q++;
      return q;
    endfunction

    // a carrier enable counts from the start of the period whose bank the sample goes to
    function void loc_ul_accept(real t, bit [4:0] dest, bit [31:0] data);
      adm_loc_sample s;
      int q;
      q = loc_period_at(t);
      if (!carrier_en(dest, 16 * q + reg_at(R_UL_OFFSET, 16 * q + 300))) begin
        count(R_TDEST_DROPS);
        return;
      end
      s = new;
      s.t = t;
      s.dest = dest;
      s.data = data;
      loc_log.push_back(s);
      loc_accepted++;
    endfunction

    function void ul_period_begin(int q);
      real t0;
      real t1;
      int c;
      int off;
      loc_q = q;
      off = reg_at(R_UL_OFFSET, 16 * q + 300);
      for (int i = 0; i < 32; i++) begin
        loc_rd[i] = 0;
        loc_list[i].delete();
      end
      t0 = loc_boundary(q - 1);
      t1 = loc_boundary(q);
      while (loc_log.size() > 0 && loc_log[0].t < loc_boundary(q - 3)) void'(loc_log.pop_front());
      foreach (loc_log[i]) begin
        if (loc_log[i].t < t0 || loc_log[i].t >= t1) continue;
        c = loc_log[i].dest;
        if (loc_list[c].size() < carrier_size(c, 16 * (q - 1) + off)) loc_list[c].push_back(loc_log[i].data);
        else cflags[c][2] = 1;
      end
    endfunction

    function void ul_process(int cfr);
      adm_ul_exp e;
      adm_table tab;
      int off;
      int t;
      int ft;
      int q;
      int d1;
      int d;
      int ds;
      int st;
      int c;
      int n;
      bit [15:0] ent;
      bit [29:0] dv;
      bit [29:0] lv;
      bit dunk;
      bit dalt;
      bit lunk;
      off = reg_at(R_UL_OFFSET, cfr);
      t = cfr - off;
      ft = md(t, 16);
      q = fdiv(t, 16);
      if (cfr == eng_first) loc_valid_q = fdiv(t + 15, 16) + 1;
      if (ft == 0 || loc_q != q) ul_period_begin(q);
      e = new;
      e.C = cfr;
      tab = ul_table_at(t);
      for (int s = 0; s < 16; s++) begin
        ent = tab.e[s * 16 + ft];
        dv = 0;
        lv = 0;
        dunk = 0;
        dalt = 0;
        lunk = 0;
        e.dn_src[s] = -NEVER;
        e.local_used[s] = 0;
        e.dn_only[s] = ent[15] && !ent[14];
        if (ent[15]) begin
          if (!dmap_ok) dunk = 1;
          else begin
            d1 = cfr - 1 + dmap_k;
            d = md(md(d1, 16) - int'(ent[13:10]), 16);
            if (d < 1 || d > 14) dunk = 1;
            ds = d1 - d;
            st = dn_state(ds, d1);
            if (st != 0) dv = dn_slot(ds, ent[9:7]);
            if (st == 2) dalt = 1;
            if (st == 1) e.dn_src[s] = ds * 8 + int'(ent[9:7]);
          end
        end
        if (ent[14]) begin
          c = ent[6:2];
          e.local_used[s] = 1;
          if (q < loc_valid_q) lunk = 1;
          if (c >= num_carriers) lv = 0;
          else if (!carrier_en(c, 16 * q + off)) begin
            lv = 0;
            cflags[c][3] = 1;
          end else begin
            n = loc_rd[c];
            loc_rd[c]++;
            if (n >= loc_list[c].size()) begin
              lv = 0;
              cflags[c][3] = 1;
            end else lv = sample_slot(loc_list[c][n]);
          end
          if (lunk) flags_exact = 0;
        end
        e.lenient[s] = dunk || lunk;
        if (ent[15] && ent[14]) begin
          e.slot[s] = slot_sum(dv, lv);
          e.dn_src[s] = -NEVER;
        end else if (ent[15]) e.slot[s] = dv;
        else if (ent[14]) e.slot[s] = lv;
        else e.slot[s] = 0;
        if (dalt) begin
          if (ent[14]) e.slot[s] = slot_sum(dv, lv);
          e.lenient[s] = 1;
        end
      end
      ul_exps[cfr] = e;
    endfunction

    function adm_ul_exp ul_get(int cfr);
      if (!eng_on || cfr < eng_first) return null;
      if (ul_next > cfr && ul_exps.exists(cfr)) return ul_exps[cfr];
      while (ul_next <= cfr) begin
        ul_process(ul_next);
        ul_next++;
      end
      if (!ul_exps.exists(cfr)) return null;
      return ul_exps[cfr];
    endfunction

    // expected control words; cl 0 exact, 1 any value, 2 the value or 0

    function void dl_cw_expect(int u, output bit [15:0] v, output int cl, output bit vend);
      int x;
      int ns;
      int dly;
      int src;
      int sy;
      bit [15:0] cp;
      bit [7:0] hb;
      bit [11:0] bf;
      x = x_of(u);
      ns = x % 64;
      hb = up_hfn(u);
      bf = up_bfn_held(u);
      cl = 0;
      vend = 0;
      v = 0;
      if (x == 0) v = DN_SYNC;
      else if (x == 64) begin
        v = {hb, 8'h0};
        // the framer may take the count before or after the load
        if (hfn_step_frame(u)) cl = 1;
      end else if (x == 128) v = {bf[7:0], 8'h0};
      else if (x == 192) v = {4'h0, bf[11:8], 8'h0};
      else if (x == 2) v = 16'h0100;
      else if (x == 66) v = 16'h0;
      else if (x == 130) begin
        sy = dn_sync_at(up_time(u) + 16.0 * t_up);
        v = {3'b000, sy == 0, 12'h0};
        if (sy == 2) cl = 2;
      end else if (x == 194) v = {8'(vs_last_at(u) + 1), 8'h0};
      else if (is_vendor(u, x)) vend = 1;
      else if (ns != 0 && ns != 2) begin
        cp = reg_at(R_DL_COPY0 + ns / 16, u);
        if (cp[ns % 16]) begin
          dly = dl_delay_at(u);
          src = dly >= 2 ? u : u - 256;
          v = up_cw.exists(src) ? up_cw[src][15:0] : 16'h0;
          if (u <= eng_first + 258) cl = 2;
        end
      end
    endfunction

    function void ul_cw_expect(int t, int cfr, output bit [31:0] v, output int cl, output bit vend);
      int x;
      int ns;
      int d1;
      int ds;
      int st;
      bit [15:0] cp;
      bit [7:0] hb;
      bit [11:0] bf;
      x = x_of(t);
      ns = x % 64;
      hb = ul_hfn(t, cfr);
      bf = up_bfn_held(cfr) - (fdiv(t, 256) != fdiv(cfr, 256) && up_hfn(cfr) == 0 ? 1 : 0);
      cl = 0;
      vend = 0;
      v = 0;
      if (x == 0) v = UP_SYNC;
      else if (x == 64) v = {hb, 24'h0};
      else if (x == 128) v = {bf[7:0], 24'h0};
      else if (x == 192) v = {4'h0, bf[11:8], 24'h0};
      else if (x == 2) v = 32'h0100_0000;
      else if (x == 66 || x == 130) v = 0;
      else if (x == 194) v = {8'(vs_last_at(cfr) + 1), 24'h0};
      else if (is_vendor(cfr, x)) vend = 1;
      else if (ns != 0 && ns != 2) begin
        cp = reg_at(R_UL_COPY0 + ns / 16, cfr);
        if (cp[ns % 16]) begin
          if (!dmap_ok) cl = 1;
          else begin
            d1 = cfr - 1 + dmap_k;
            ds = d1 - md(x_of(d1) - x, 256);
            st = dn_store_state(d1);
            if (st != 0) v = {16'h0, dn_cw.exists(ds) ? dn_cw[ds] : 16'h0};
            if (st == 2) cl = 2;
            if (st == 3) cl = 1;
          end
        end
      end
    endfunction

    // upstream TX monitor

    function void ul_word(bit [31:0] d, bit [3:0] k, real t);
      bit sync;
      sync = d == UP_SYNC && k == 4'b1000;
      if (ul_late_on && sync) ul_late(t);
      if (ul_wait_on) begin
        ul_wait_word(d, k, t);
        if (ul_wait_on) return;
      end
      if (ulm_state == 0) begin
        if (!sync) begin
          if (ul_zero_check && !quiet_ul && (d != 0 || k != 0))
            fail($sformatf("upstream TX sends %08h/%h before it has started", d, k));
          return;
        end
        ulm_state = 1;
        ulm_w = 0;
        ulm_x = 0;
        ulm_lab = 0;
        ulm_pend.delete();
        ul_zero_check = 0;
      end
      if (ulm_w == 0) begin
        ulm_fr = new;
        if (ulm_state == 2) begin
          ulm_x = ulm_x + 1;
          if (sync && ulm_x != 256) begin
            if (!quiet_ul && t > quiet_ul_until)
              fail($sformatf("upstream TX K28.5 after frame X %0d", ulm_x - 1));
            ulm_x = 0;
            ulm_lab = 0;
            ulm_pend.delete();
          end else if (!sync && ulm_x == 256) begin
            if (!quiet_ul && t > quiet_ul_until) fail("upstream TX K28.5 missing at X 0");
            ulm_state = 0;
            return;
          end
          if (ulm_x == 256) ulm_x = 0;
        end
        ulm_state = 2;
        ulm_fr.x = ulm_x;
        ulm_fr.t0 = t;
      end
      ulm_fr.w[ulm_w] = d;
      ulm_fr.k[ulm_w] = k;
      ulm_fr.tw[ulm_w] = t;
      ulm_w++;
      if (ulm_w == 16) begin
        ulm_w = 0;
        ul_frame_done(ulm_fr);
      end
    endfunction

    function void ul_frame_done(adm_frame fr);
      if (!ulm_lab) begin
        if (fr.x != 64) begin
          ulm_pend.push_back(fr);
          return;
        end
        ulm_u = abs_of(fr.w[0][31:24], 64, up_u, reg_at(R_UL_OFFSET, up_u));
        if (ulm_u == NEVER) begin
          fail($sformatf("upstream TX HFN %0d is not a current one", fr.w[0][31:24]));
          ulm_state = 0;
          return;
        end
        ulm_lab = 1;
        foreach (ulm_pend[i]) ul_ready(ulm_pend[i], ulm_u - 64 + ulm_pend[i].x);
        ulm_pend.delete();
        ul_ready(fr, ulm_u);
        return;
      end
      ulm_u++;
      ul_ready(fr, ulm_u);
    endfunction

    function void ul_ready(adm_frame fr, int t);
      ulm_ready.push_back(fr);
      ulm_ready_u.push_back(t);
      ul_drain_ready();
    endfunction

    function void ul_drain_ready();
      while (ulm_ready.size() > 0 && eng_on) begin
        ul_check(ulm_ready[0], ulm_ready_u[0]);
        void'(ulm_ready.pop_front());
        void'(ulm_ready_u.pop_front());
      end
      if (ulm_ready.size() > 600) begin
        fail("upstream TX frames seen while no core frames are known to run");
        ulm_ready.delete();
        ulm_ready_u.delete();
      end
    endfunction

    function void ul_check(adm_frame fr, int t);
      adm_ul_exp e;
      int off;
      int cfr;
      int cl;
      int bad;
      bit vend;
      bit [31:0] ecw;
      bit [479:0] st;
      bit [29:0] got;
      bit [3:0] ek;
      real dl;
      off = reg_at(R_UL_OFFSET, t + reg_at(R_UL_OFFSET, up_u));
      cfr = t + off;
      if (quiet_ul || fr.t0 < quiet_ul_until || cfr < eng_first || cfr >= eng_stop) begin
        ulp_w.delete();
        return;
      end
      ul_frames_checked++;
      for (int j = 0; j < 16; j++) begin
        ek = (j == 0 && fr.x == 0) ? 4'b1000 : 4'b0000;
        if (fr.k[j] != ek) fail($sformatf("upstream TX HFN %0d X %0d word %0d K flags %h", hfn_of(t), fr.x, j, fr.k[j]));
      end
      ul_cw_expect(t, cfr, ecw, cl, vend);
      if (vend) begin
        if (fr.w[0][31:16] != 0) fail($sformatf("upstream TX HFN %0d X %0d vendor word %08h has a nonzero upper half", hfn_of(t), fr.x, fr.w[0]));
        ulp_feed(fr.w[0][15:0], t, fr.t0);
      end else if ((cl == 0 && fr.w[0] != ecw) || (cl == 2 && fr.w[0] != ecw && fr.w[0] != 0))
        fail($sformatf("upstream TX HFN %0d X %0d control word %08h, expected %08h", hfn_of(t), fr.x, fr.w[0], ecw));
      if (fr.x == 0) begin
        dl = (fr.t0 - up_t0[t]) / t_up - 16.0 * real'(off);
        if (ul_delay_ref < 0) begin
          ul_delay_ref = dl;
          note($sformatf("upstream RX to TX pins %0.2f word cycles plus UL_OFFSET frames (sampled one cycle late)", dl));
          if (dl < 32.5 || dl > 35.5) fail($sformatf("upstream RX to TX delay %0.2f word cycles, not 32 plus the port registers", dl));
        end else if (dl > ul_delay_ref + 0.01 || dl < ul_delay_ref - 0.01)
          fail($sformatf("upstream RX to TX delay %0.2f word cycles, was %0.2f", dl, ul_delay_ref));
      end
      e = ul_get(cfr);
      if (e == null) begin
        fail($sformatf("upstream TX frame HFN %0d X %0d has no core frame", hfn_of(t), fr.x));
        return;
      end
      for (int j = 1; j < 16; j++) st[479 - 32 * (j - 1) -: 32] = fr.w[j];
      bad = ul_compare(e, st, t, 1);
      if (bad == 0 && loc_calib && md(t, 16) == 0)
        for (int s = 0; s < 16; s++) if (e.local_used[s] && !e.lenient[s]) loc_calib_done = 1;
      if (bad > 0 && loc_calib && !loc_calib_done && md(t, 16) == 0) ul_calibrate(cfr, st, t);
      else if (bad > 0) void'(ul_compare(e, st, t, 0));
      if (tp_count && t >= tp_t0 && t < tp_t1) begin
        e = ul_exps[cfr];
        for (int s = 0; s < 16; s++) begin
          got = st[479 - 30 * s -: 30];
          if (got == e.slot[s]) tp_ul_ok[t] = tp_ul_ok[t] | (16'h1 << s);
        end
      end
      ulf_measure(e, fr, t);
      ul_exps.delete(cfr - 64);
    endfunction

    function int ul_compare(adm_ul_exp e, bit [479:0] st, int t, bit silent);
      int bad;
      bit [29:0] got;
      bad = 0;
      for (int s = 0; s < 16; s++) begin
        got = st[479 - 30 * s -: 30];
        if (e.lenient[s] || got == e.slot[s]) continue;
        bad++;
        if (tp_count && t >= tp_t0 && t < tp_t1) begin
          tp_bad++;
          if (!silent && tp_bad <= 8) note($sformatf("upstream TX HFN %0d X %0d slot %0d %08h, expected %08h", hfn_of(t), x_of(t), s, got, e.slot[s]));
        end else if (!silent && t == ul_target_t)
          fail($sformatf("upstream TX X 0 of target HFN %0d slot %0d %08h, expected %08h: the frame that carries the target HFN takes every slot from the new table",
                         last_target, s, got, e.slot[s]));
        else if (!silent)
          fail($sformatf("upstream TX HFN %0d X %0d slot %0d %08h, expected %08h", hfn_of(t), x_of(t), s, got, e.slot[s]));
      end
      return bad;
    endfunction

    // the period boundary of the local uplink banks is found once from the data
    function void ul_calibrate(int cfr, bit [479:0] st, int t);
      real b0;
      adm_ul_exp e;
      b0 = loc_beta;
      for (int i = -12; i <= 12; i++) begin
        loc_beta = b0 + real'(i) * t_core;
        ul_next = cfr;
        e = ul_get(cfr);
        if (ul_compare(e, st, t, 1) == 0) begin
          loc_calib_done = 1;
          note($sformatf("local uplink period boundary found %0d core cycles from the estimate", i));
          return;
        end
      end
      loc_beta = b0;
      ul_next = cfr;
      e = ul_get(cfr);
      void'(ul_compare(e, st, t, 0));
    endfunction

    // uplink forwarding delay, downstream RX pins to upstream TX pins, of the first summed-free slot
    function void ulf_measure(adm_ul_exp e, adm_frame fr, int t);
      int ds;
      int sd;
      int wi;
      int wd;
      real dl;
      if (md(t, 16) != 0) return;
      for (int s = 0; s < 16; s++) begin
        if (!e.dn_only[s]) continue;
        if (e.dn_src[s] < 0 || e.lenient[s]) return;
        ds = e.dn_src[s] / 8;
        sd = e.dn_src[s] % 8;
        wi = s == 15 ? 15 : s + 1;
        wd = sd == 7 ? 7 : sd + 1;
        dl = fr.tw[wi] - (dn_time(ds) + real'(wd) * t_dn);
        ulf_count++;
        if (ulf_delay_ref < 0) ulf_delay_ref = dl;
        else if (dl > ulf_delay_ref + 0.01 || dl < ulf_delay_ref - 0.01)
          fail($sformatf("uplink forwarding delay %0.3f ns, was %0.3f ns", dl, ulf_delay_ref));
        return;
      end
    endfunction

    function void ulp_feed(bit [15:0] w, int t, real tm);
      if (ulp_w.size() == 0) begin
        if (w == 0) return;
        if (w[15:12] != 4'hA) begin
          fail($sformatf("upstream TX vendor word %04h outside a packet", w));
          return;
        end
        ulp_need = data_words(w[7:4], w[3:0]) + 3;
      end
      ulp_w.push_back(w);
      if (ulp_w.size() == ulp_need) begin
        ack_observed(ulp_w, tm);
        ulp_w.delete();
      end
    endfunction

    function bit ack_match(adm_ack_exp e, bit [15:0] w[$]);
      int op;
      op = w[0][7:4];
      if (w[0][11:8] != e.hop) return 0;
      if (op != e.op && !(e.op_either && (op == OP_ACK || op == OP_ACK_READ))) return 0;
      if (w[1][15] != e.commit || w[1][14:10] != e.seq || w[1][9:8] != e.status) return 0;
      if (w[1][7:0] != e.hfn && !(e.hfn_either && (w[1][7:0] == 0 || w[1][7:0] == last_target))) return 0;
      if (op == OP_ACK_READ && e.op == OP_ACK_READ && e.data_check && w[2] != e.data) return 0;
      return 1;
    endfunction

    function void ack_take(adm_ack_exp e, bit [15:0] w[$], real tm);
      e.done = 1;
      e.got_op = w[0][7:4];
      e.got_status = w[1][9:8];
      e.got_hfn = w[1][7:0];
      e.got_data = e.got_op == OP_ACK_READ ? w[2] : 16'h0;
    endfunction

    function void ack_observed(bit [15:0] w[$], real tm);
      int op;
      bit [15:0] cp[$];
      op = w[0][7:4];
      foreach (w[i]) cp.push_back(w[i]);
      if (crc_words(cp, cp.size() - 1) != cp[cp.size() - 1]) begin
        fail($sformatf("upstream TX packet with a bad CRC: %p", cp));
        return;
      end
      if (!(op == OP_ACK || op == OP_ACK_READ) || w[0][3:0] != 0) begin
        fail($sformatf("upstream TX packet is not an acknowledgement: header %04h", w[0]));
        return;
      end
      for (int pass = 0; pass < 2; pass++) begin
        if (own_q.size() > 0 && ack_match(own_q[0], cp)) begin
          ack_take(own_q[0], cp, tm);
          void'(own_q.pop_front());
          return;
        end
        if (dnack_q.size() > 0 && ack_match(dnack_q[0], cp)) begin
          ack_take(dnack_q[0], cp, tm);
          void'(dnack_q.pop_front());
          return;
        end
        // a dropped acknowledgement lets the next one of its stream through
        if (pass == 0) begin
          for (int i = 1; i < own_q.size(); i++)
            if (ack_match(own_q[i], cp)) begin
              for (int j = 0; j < i; j++) ack_lost(own_q[0]);
              break;
            end
          for (int i = 1; i < dnack_q.size(); i++)
            if (ack_match(dnack_q[i], cp)) begin
              for (int j = 0; j < i; j++) ack_lost(dnack_q[0]);
              break;
            end
        end
      end
      // same hop and sequence number: wrong fields, taken so that the test goes on
      if (own_q.size() > 0 && cp[0][11:8] == own_q[0].hop && cp[1][14:10] == own_q[0].seq) begin
        fail($sformatf("acknowledgement %04h %04h%s, expected %s", cp[0], cp[1],
                       op == OP_ACK_READ ? $sformatf(" %04h", cp[2]) : "", own_q[0].str()));
        ack_take(own_q[0], cp, tm);
        void'(own_q.pop_front());
        return;
      end
      if (dnack_q.size() > 0 && cp[0][11:8] == dnack_q[0].hop && cp[1][14:10] == dnack_q[0].seq) begin
        fail($sformatf("acknowledgement %04h %04h%s, expected %s", cp[0], cp[1],
                       op == OP_ACK_READ ? $sformatf(" %04h", cp[2]) : "", dnack_q[0].str()));
        ack_take(dnack_q[0], cp, tm);
        void'(dnack_q.pop_front());
        return;
      end
      fail($sformatf("unexpected acknowledgement %04h %04h%s; expected %s / %s", cp[0], cp[1],
                     op == OP_ACK_READ ? $sformatf(" %04h", cp[2]) : "",
                     own_q.size() > 0 ? own_q[0].str() : "none", dnack_q.size() > 0 ? dnack_q[0].str() : "none"));
    endfunction

    // acknowledgements that may have been dropped and did not come
    function void ack_settle();
      while (own_q.size() > 0 && own_q[0].may_drop && !own_q[0].done) ack_lost(own_q[0]);
      while (dnack_q.size() > 0 && dnack_q[0].may_drop && !dnack_q[0].done) ack_lost(dnack_q[0]);
    endfunction

    function void ack_lost(adm_ack_exp e);
      if (e.from_dn) void'(dnack_q.pop_front());
      else void'(own_q.pop_front());
      e.dropped = 1;
      ack_dropped++;
      if (!e.may_drop) fail($sformatf("acknowledgement lost: %s", e.str()));
    endfunction

    // downstream TX monitor

    function void dl_word(bit [31:0] d, bit [3:0] k, real t);
      bit sync;
      bit zero;
      dl_words++;
      if (dl_words == dl_cut_at) dl_cut();
      if (dl_restart_on && dlm_state == 0 && d[31:16] == DN_SYNC && k == 4'b1000) dl_restarted(t);
      sync = d[31:16] == DN_SYNC && k == 4'b1000;
      zero = d == 0 && k == 0;

      // zeros from a frame boundary up to a K28.5 word: the port half ran empty
      // and starts again with the next hyperframe
      if (dlm_state == 3) begin
        if (zero) return;
        if (!sync) begin
          if (!quiet_dl && t > quiet_dl_until)
            fail($sformatf("downstream TX sends %08h/%h after it ran empty, before a K28.5 word", d, k));
          dl_mon_reset();
          return;
        end
        dl_gap_end(t);
      end else if (dlm_state == 2 && sync && dlm_zero_since_frame() && (dlm_w != 0 || (dlm_zq.size() > 0 && dlm_x != 255))) begin
        dl_gap_end(t);
      end else if (dlm_state == 2 && dlm_w == 0 && dlm_x == 255 && zero) begin
        dl_gap_from_u = dlm_lab ? dlm_u : -NEVER;
        dlm_zq.delete();
        dlm_state = 3;
        return;
      end

      if (dlm_state == 0) begin
        if (!sync) begin
          if (dl_zero_check && !quiet_dl && (d != 0 || k != 0))
            fail($sformatf("downstream TX sends %08h/%h before it has started", d, k));
          return;
        end
        dlm_state = 1;
        dlm_w = 0;
        dlm_x = 0;
        dlm_lab = 0;
        dlm_pend.delete();
        dl_zero_check = 0;
      end
      if (dlm_w == 0) begin
        dlm_fr = new;
        if (dlm_state == 2) begin
          dlm_x = dlm_x + 1;
          if (sync && dlm_x != 256) begin
            if (!quiet_dl && t > quiet_dl_until) fail($sformatf("downstream TX K28.5 after frame X %0d", dlm_x - 1));
            dlm_x = 0;
            dlm_lab = 0;
            dlm_pend.delete();
            dlm_zq.delete();
          end else if (!sync && dlm_x == 256) begin
            if (!quiet_dl && t > quiet_dl_until) fail("downstream TX K28.5 missing at X 0");
            dlm_state = 0;
            dlm_zq.delete();
            return;
          end
          if (dlm_x == 256) dlm_x = 0;
        end
        dlm_state = 2;
        dlm_fr.x = dlm_x;
        dlm_fr.t0 = t;
      end
      dlm_fr.w[dlm_w] = d;
      dlm_fr.k[dlm_w] = k;
      dlm_fr.tw[dlm_w] = t;
      dlm_w++;
      if (dlm_w == 8) begin
        dlm_w = 0;
        if (dl_gap_ok && dl_frame_zero(dlm_fr, 8)) dlm_zq.push_back(dlm_fr);
        else begin
          dl_flush_zero();
          dl_frame_done(dlm_fr);
        end
      end
    endfunction

    // while a gap is allowed, frames of zeros wait until the stream shows whether they are one
    adm_frame dlm_zq[$];
    int dl_gaps;
    bit dl_gap_ok;
    int dl_gap_from_u;

    function bit dl_frame_zero(adm_frame fr, int n);
      for (int j = 0; j < n; j++) if (fr.w[j] != 0 || fr.k[j] != 0) return 0;
      return 1;
    endfunction

    function bit dlm_zero_since_frame();
      return dlm_w == 0 || dl_frame_zero(dlm_fr, dlm_w);
    endfunction

    function void dl_flush_zero();
      adm_frame q[$];
      q = dlm_zq;
      dlm_zq.delete();
      foreach (q[i]) dl_frame_done(q[i]);
    endfunction

    function void dl_gap_end(real t);
      if (dlm_state == 2) dl_gap_from_u = dlm_lab ? dlm_u : -NEVER;
      dl_gaps++;
      if (!dl_gap_ok && !quiet_dl && t > quiet_dl_until) begin
        if (dl_gap_from_u == -NEVER) fail("downstream TX runs empty and starts again");
        else fail($sformatf("downstream TX runs empty after HFN %0d X %0d and starts again", hfn_of(dl_gap_from_u), x_of(dl_gap_from_u)));
      end else if (dl_gap_from_u != -NEVER)
        note($sformatf("downstream TX runs empty after HFN %0d X %0d and starts again with a K28.5 word", hfn_of(dl_gap_from_u), x_of(dl_gap_from_u)));
      else note("downstream TX runs empty and starts again with a K28.5 word");
      dlm_zq.delete();
      dlm_state = 1;
      dlm_w = 0;
      dlm_x = 0;
      dlm_lab = 0;
      dlm_pend.delete();
    endfunction

    function void dl_frame_done(adm_frame fr);
      if (!dlm_lab) begin
        if (fr.x != 64) begin
          dlm_pend.push_back(fr);
          return;
        end
        dlm_u = abs_of(fr.w[0][31:24], 64, up_u);
        if (dlm_u == NEVER) begin
          fail($sformatf("downstream TX HFN %0d is not a current one", fr.w[0][31:24]));
          dlm_state = 0;
          return;
        end
        dlm_lab = 1;
        foreach (dlm_pend[i]) dl_ready(dlm_pend[i], dlm_u - 64 + dlm_pend[i].x);
        dlm_pend.delete();
        dl_ready(fr, dlm_u);
        return;
      end
      dlm_u++;
      dl_ready(fr, dlm_u);
    endfunction

    function void dl_ready(adm_frame fr, int u);
      if (!eng_on) begin
        if (eng_wait && u > eng_stop_prev + 2) begin
          if (x_of(u) != 0) fail($sformatf("downstream TX starts at X %0d", x_of(u)));
          engine_start(u);
        end else return;
      end
      if (u < eng_first) return;
      dl_check(fr, u);
      ul_drain_ready();
    endfunction

    function void dl_check(adm_frame fr, int u);
      adm_dl_exp e;
      int cl;
      bit vend;
      bit [15:0] ecw;
      bit [239:0] st;
      bit [29:0] got;
      bit [3:0] ek;
      if (quiet_dl || fr.t0 < quiet_dl_until || u >= eng_stop) begin
        dlp_w.delete();
        return;
      end
      dl_frames_checked++;
      for (int j = 0; j < 8; j++) begin
        ek = (j == 0 && fr.x == 0) ? 4'b1000 : 4'b0000;
        if (fr.k[j] != ek) fail($sformatf("downstream TX HFN %0d X %0d word %0d K flags %h", hfn_of(u), fr.x, j, fr.k[j]));
      end
      dl_cw_expect(u, ecw, cl, vend);
      if (vend) dlp_feed(fr.w[0][31:16], u);
      else if ((cl == 0 && fr.w[0][31:16] != ecw) || (cl == 2 && fr.w[0][31:16] != ecw && fr.w[0][31:16] != 0))
        fail($sformatf("downstream TX HFN %0d X %0d control word %04h, expected %04h", hfn_of(u), fr.x, fr.w[0][31:16], ecw));
      if (fr.x == 0) begin
        dl_delay_last = fr.t0 - up_t0[u];
        dl_k_count++;
      end
      e = dl_get(u);
      if (e == null) begin
        fail($sformatf("downstream TX frame HFN %0d X %0d has no core frame", hfn_of(u), fr.x));
        return;
      end
      st[239 -: 16] = fr.w[0][15:0];
      for (int j = 1; j < 8; j++) st[223 - 32 * (j - 1) -: 32] = fr.w[j];
      for (int s = 0; s < 8; s++) begin
        got = st[239 - 30 * s -: 30];
        if (e.lenient[s]) continue;
        if (got == e.slot[s]) begin
          if (tp_count && e.src_u[s] >= tp_u0 && e.src_u[s] < tp_u1)
            tp_fwd_ok[e.src_u[s]] = tp_fwd_ok[e.src_u[s]] | (16'h1 << e.src_s[s]);
          continue;
        end
        if (tp_count && u >= tp_u0 && u < tp_u1 + 16) begin
          tp_bad++;
          if (tp_bad <= 8) note($sformatf("downstream TX HFN %0d X %0d slot %0d %08h, expected %08h", hfn_of(u), fr.x, s, got, e.slot[s]));
        end else
          fail($sformatf("downstream TX HFN %0d X %0d slot %0d %08h, expected %08h (from %0s)", hfn_of(u), fr.x, s, got, e.slot[s],
                         e.src_s[s] < 0 ? "nothing" : $sformatf("X %0d slot %0d", x_of(e.src_u[s]), e.src_s[s])));
      end
      dl_exps.delete(u - 64);
    endfunction

    function void dlp_feed(bit [15:0] w, int u);
      if (dlp_w.size() == 0) begin
        if (w == 0) return;
        if (w[15:12] != 4'hA) begin
          fail($sformatf("downstream TX vendor word %04h outside a packet", w));
          return;
        end
        dlp_need = data_words(w[7:4], w[3:0]) + 3;
        dlp_start = u;
      end
      dlp_w.push_back(w);
      if (dlp_w.size() == dlp_need) begin
        fwd_observed(dlp_w, dlp_start);
        dlp_w.delete();
      end
    endfunction

    function void fwd_observed(bit [15:0] w[$], int u);
      adm_fwd_exp e;
      bit ok;
      if (fwd_q.size() == 0) begin
        fail($sformatf("downstream TX packet %04h %04h not expected", w[0], w[1]));
        return;
      end
      e = fwd_q.pop_front();
      ok = e.w.size() == w.size();
      if (ok) foreach (w[i]) if (w[i] != e.w[i]) ok = 0;
      if (!ok) fail($sformatf("downstream TX packet %p, expected %p", w, e.w));
      if (u != e.start_u)
        fail($sformatf("forwarded packet starts in HFN %0d X %0d, expected HFN %0d X %0d", hfn_of(u), x_of(u), hfn_of(e.start_u), x_of(e.start_u)));
      dn_respond(w);
    endfunction

    // local downlink stream

    function bit beat_eq(adm_drain d, int i, bit [31:0] data, bit [4:0] dest, bit last);
      return d.data[i] == data && d.dest[i] == dest && d.last[i] == last;
    endfunction

    function void loc_dl_beat(real t, bit [31:0] data, bit [4:0] dest, bit last);
      adm_drain d;
      adm_drain n;
      int lost;
      ldl_beats++;

      // checked ahead of the quiet and hold windows of a relock
      if (up_lost_slot.exists(data)) begin
        lost = up_lost_slot[data];
        fail($sformatf("loc_dl sample %08h tdest %0d is slot %0d of HFN %0d X %0d, the frame of the second missing K28.5 in a row: the upstream port hunts from its word 0, so none of its slots may be dropped",
                       data, dest, md(lost, 16), hfn_of(fdiv(lost, 16)), x_of(fdiv(lost, 16))));
        return;
      end

      if (ldl_follow && ldl_cut != null && !eng_on && eng_wait && eng_cand.size() > 0 &&
          t > ldl_hold_from && t > up_time(eng_cand[0] - 256) - 2000.0) begin
        ldl_hold_t.push_back(t);
        ldl_hold_data.push_back(data);
        ldl_hold_dest.push_back(dest);
        ldl_hold_last.push_back(last);
        return;
      end
      if (quiet_ldl) return;
      dl_catch_up(t);
      if (!eng_on) begin
        if (!ldl_resync) fail("loc_dl sample while no core frames run");
        return;
      end
      while (drain_q.size() > 0 && (drain_q[0].data.size() == 0 || (ldl_resync && drain_q[0].p < ldl_resync_p))) void'(drain_q.pop_front());
      if (ldl_resync) begin
        if (t < ldl_resync_t) return;
        if (drain_q.size() > 0 && drain_q[0].p >= ldl_resync_p && drain_q[0].pos == 0 && beat_eq(drain_q[0], 0, data, dest, last)) ldl_resync = 0;
        else begin
          ldl_skipped++;
          if (ldl_skipped > 64) begin
            fail("loc_dl does not find the drain of the second period after sync");
            ldl_resync = 0;
          end
          return;
        end
      end
      if (drain_q.size() > 0 && drain_q[0].cut) begin
        if (cut_beat(drain_q[0], data, dest, last)) return;
        void'(drain_q.pop_front());
      end
      if (drain_q.size() == 0) begin
        fail($sformatf("loc_dl sample %08h tdest %0d not expected", data, dest));
        return;
      end
      d = drain_q[0];
      if (beat_eq(d, d.pos, data, dest, last)) begin
        beat_ok(d, d.pos);
        d.pos++;
        if (d.pos == d.data.size()) void'(drain_q.pop_front());
        return;
      end
      n = null;
      for (int i = 1; i < drain_q.size(); i++)
        if (drain_q[i].data.size() > 0) begin
          n = drain_q[i];
          break;
        end
      if (n != null && beat_eq(n, 0, data, dest, last)) begin
        drain_abandon(d);
        while (drain_q[0] != n) void'(drain_q.pop_front());
        beat_ok(n, 0);
        n.pos = 1;
        if (n.pos == n.data.size()) void'(drain_q.pop_front());
        return;
      end
      fail($sformatf("loc_dl sample %08h tdest %0d last %0d, expected %08h tdest %0d last %0d (period X %0d, sample %0d)",
                     data, dest, last, d.data[d.pos], d.dest[d.pos], d.last[d.pos], md(d.p * 16, 256), d.pos));
      d.pos++;
      if (d.pos == d.data.size()) void'(drain_q.pop_front());
    endfunction

    // one beat of the cut period's drain; 0 once the beat belongs to the next drain
    function bit cut_beat(adm_drain d, bit [31:0] data, bit [4:0] dest, bit last);
      int i;
      if (!d.cut_open) begin
        i = d.first_of(dest);
        if (int'(dest) <= d.cut_c || i < 0 || d.data[i] != data) return 0;
        d.cut_c = dest;
        d.cut_i = 0;
        d.cut_open = 1;
        ldl_cut_seen++;
      end
      i = d.first_of(d.cut_c) + d.cut_i;
      if (int'(dest) != d.cut_c) begin
        fail($sformatf("loc_dl drain of the period cut at HFN %0d X %0d: carrier %0d ends without tlast before tdest %0d",
                       hfn_of(d.p * 16), x_of(d.p * 16), d.cut_c, dest));
        d.cut_open = 0;
        return cut_beat(d, data, dest, last);
      end
      if (i >= d.data.size() || d.dest[i] != dest || d.data[i] != data)
        fail($sformatf("loc_dl sample %08h tdest %0d last %0d in the drain of the period cut at HFN %0d X %0d is not the carrier's drop %0d (%0s)",
                       data, dest, last, hfn_of(d.p * 16), x_of(d.p * 16), d.cut_i,
                       (i < d.data.size() && d.dest[i] == dest) ? $sformatf("%08h from X %0d slot %0d", d.data[i], x_of(d.src_u[i]), d.src_s[i]) : "none left"));
      d.cut_i++;
      if (last) d.cut_open = 0;
      return 1;
    endfunction

    function void beat_ok(adm_drain d, int i);
      if (tp_count && d.src_u[i] >= tp_u0 && d.src_u[i] < tp_u1)
        tp_drop_ok[d.src_u[i]] = tp_drop_ok[d.src_u[i]] | (16'h1 << d.src_s[i]);
    endfunction

    function void drain_abandon(adm_drain d);
      drain_late_seen++;
      if (d.pos < d.data.size()) drain_late_sending[d.dest[d.pos]] = 1;
      for (int i = d.pos; i < d.data.size(); i++) cflags[d.dest[i]][1] = 1;
      if (!drain_late_ok)
        fail($sformatf("loc_dl drain of period X %0d abandoned after %0d of %0d samples", md(d.p * 16, 256), d.pos, d.data.size()));
    endfunction

    // drains still open long after their period
    function void drain_check(real t);
      int p;
      if (!eng_on || ldl_resync || quiet_ldl) return;
      dl_catch_up(t);
      p = fdiv(up_at(t), 16);
      while (drain_q.size() > 0 && drain_q[0].p < p - 2) begin
        if (drain_q[0].cut) ;
        else if (drain_q[0].pos < drain_q[0].data.size()) begin
          if (drain_late_ok) drain_abandon(drain_q[0]);
          else fail($sformatf("loc_dl drain of period X %0d incomplete: %0d of %0d samples",
                              md(drain_q[0].p * 16, 256), drain_q[0].pos, drain_q[0].data.size()));
        end
        void'(drain_q.pop_front());
      end
    endfunction

    // throughput

    function void tp_start(int u0, int u1, int t0, int t1);
      tp_u0 = u0;
      tp_u1 = u1;
      tp_t0 = t0;
      tp_t1 = t1;
      tp_count = 1;
      tp_bad = 0;
    endfunction

    function void tp_result(output int dl_ok, output int dl_n, output int ul_ok, output int ul_n);
      bit [15:0] rq;
      bit [15:0] ok;
      dl_ok = 0;
      dl_n = 0;
      ul_ok = 0;
      ul_n = 0;
      for (int u = tp_u0; u < tp_u1; u++) begin
        rq = (tp_fwd_req.exists(u) ? tp_fwd_req[u] : 16'h0) | (tp_drop_req.exists(u) ? tp_drop_req[u] : 16'h0);
        ok = ~16'h0;
        if (tp_fwd_req.exists(u)) ok = ok & (~tp_fwd_req[u] | (tp_fwd_ok.exists(u) ? tp_fwd_ok[u] : 16'h0));
        if (tp_drop_req.exists(u)) ok = ok & (~tp_drop_req[u] | (tp_drop_ok.exists(u) ? tp_drop_ok[u] : 16'h0));
        for (int s = 0; s < 16; s++) begin
          dl_n++;
          if (rq[s] && ok[s]) dl_ok++;
        end
      end
      for (int t = tp_t0; t < tp_t1; t++) begin
        ok = tp_ul_ok.exists(t) ? tp_ul_ok[t] : 16'h0;
        for (int s = 0; s < 16; s++) begin
          ul_n++;
          if (ok[s]) ul_ok++;
        end
      end
      tp_count = 0;
      tp_fwd_req.delete();
      tp_fwd_ok.delete();
      tp_drop_req.delete();
      tp_drop_ok.delete();
      tp_ul_ok.delete();
    endfunction

    // clock holds and FIFO slips

    // FIFO_SLIPS as the slips below set it: bit 0 upstream RX, 1 downstream RX,
    // 2 upstream TX, 3 downstream TX; slips_on holds the FIFOs that still drop
    // words, whose bits a clear leaves set
    bit [3:0] slips;
    bit [3:0] slips_on;

    // a held clock: its edges after hold_t[i] come hold_d[i] later
    real up_hold_t[$];
    real up_hold_d[$];
    real dn_hold_t[$];
    real dn_hold_d[$];
    int dl_words;
    int dl_cut_at;
    int dl_part_checked;

    function real up_after_holds(real t);
      foreach (up_hold_t[i]) if (t > up_hold_t[i]) t += up_hold_d[i];
      return t;
    endfunction

    function real dn_after_holds(real t);
      foreach (dn_hold_t[i]) if (t > dn_hold_t[i]) t += dn_hold_d[i];
      return t;
    endfunction

    function real up_held(real t);
      real h;
      h = 0.0;
      foreach (up_hold_t[i])
        if (t >= up_hold_t[i] + up_hold_d[i]) h += up_hold_d[i];
        else if (t > up_hold_t[i]) h += t - up_hold_t[i];
      return h;
    endfunction

    function real dn_held(real t);
      real h;
      h = 0.0;
      foreach (dn_hold_t[i])
        if (t >= dn_hold_t[i] + dn_hold_d[i]) h += dn_hold_d[i];
        else if (t > dn_hold_t[i]) h += t - dn_hold_t[i];
      return h;
    endfunction

    // a port clock held for whole frames from t; the other port's frames then
    // meet other core frames, so the downstream read mapping moves by the same
    // count. The uplink frames before the hold are taken with the old mapping, and
    // those that read no downstream frame during a downstream hold are not judged.
    function void port_hold(bit up, real t, real d);
      int n;
      n = up ? int'(d / (16.0 * t_up)) : int'(d / (8.0 * t_dn));
      if (eng_on) void'(ul_get(up_at(t) - 2));
      if (!up) dn_unjudged(t, n + 1);
      if (up) begin
        up_hold_t.push_back(t);
        up_hold_d.push_back(d);
        dmap_k += n;
      end else begin
        dn_hold_t.push_back(t);
        dn_hold_d.push_back(d);
        dmap_k -= n;
      end
      note($sformatf("clk_%0s held for %0.3f ns (%0d frames)", up ? "up" : "dn", d, n));
    endfunction

    // downstream TX slip: the port half sends the n words it holds, which end the
    // stream, and then zeros until the core writes the K28.5 word of the next
    // hyperframe; it restarts with it at the pin delay it had, give or take the
    // word that DN_TX_FILL reports (a negative delay leaves the time unchecked)
    bit dl_restart_on;
    int dl_restart_k;
    real dl_restart_delay;

    function void dl_cut_after(int n, real delay, real t);
      slips[3] = 1;
      dl_cut_at = dl_words + n + 1;
      dl_restart_on = 1;
      dl_restart_k = up_next_k(t);
      dl_restart_delay = delay;
    endfunction

    function void dl_restarted(real t);
      real d;
      dl_restart_on = 0;
      d = t - up_t0[dl_restart_k];
      if (dl_restart_delay >= 0.0 && (d > dl_restart_delay + 1.5 * t_dn || d < dl_restart_delay - 1.5 * t_dn))
        fail($sformatf("downstream TX restarts after the slip %0.1f ns after the upstream RX K28.5 of HFN %0d, %0.1f ns before",
                       d, hfn_of(dl_restart_k), dl_restart_delay));
      else note($sformatf("downstream TX restarts at HFN %0d X 0 after the slip", hfn_of(dl_restart_k)));
    endfunction

    function void dl_cut();
      dl_flush_zero();
      if (dlm_state == 2 && dlm_w > 0) begin
        if (!dlm_lab) fail("downstream TX frame cut by the slip has no frame number");
        else dl_check_part(dlm_fr, dlm_u + 1, dlm_w);
      end
      dl_mon_reset();
      dl_zero_check = 1;
    endfunction

    // the first nw words of downstream TX frame u
    function void dl_check_part(adm_frame fr, int u, int nw);
      adm_dl_exp e;
      int cl;
      bit vend;
      bit [15:0] ecw;
      bit [239:0] st;
      bit [239:0] care;
      bit [31:0] ew;
      bit [31:0] cm;
      bit [3:0] ek;
      if (quiet_dl || fr.t0 < quiet_dl_until || u >= eng_stop) return;
      e = dl_get(u);
      if (e == null) begin
        fail($sformatf("downstream TX frame HFN %0d X %0d has no core frame", hfn_of(u), fr.x));
        return;
      end
      dl_cw_expect(u, ecw, cl, vend);
      if (vend) begin
        dlp_feed(fr.w[0][31:16], u);
        cl = 1;
      end
      for (int s = 0; s < 8; s++) begin
        st[239 - 30 * s -: 30] = e.slot[s];
        care[239 - 30 * s -: 30] = e.lenient[s] ? 30'h0 : {30{1'b1}};
      end
      for (int j = 0; j < nw; j++) begin
        if (j == 0) begin
          ew = {ecw, st[239 -: 16]};
          cm = {cl == 0 ? 16'hFFFF : 16'h0000, care[239 -: 16]};
        end else begin
          ew = st[223 - 32 * (j - 1) -: 32];
          cm = care[223 - 32 * (j - 1) -: 32];
        end
        ek = (j == 0 && fr.x == 0) ? 4'b1000 : 4'b0000;
        if (((fr.w[j] ^ ew) & cm) != 0 || fr.k[j] != ek)
          fail($sformatf("downstream TX HFN %0d X %0d word %0d %08h/%h in the frame cut by the slip, expected %08h/%h",
                         hfn_of(u), fr.x, j, fr.w[j], fr.k[j], ew, ek));
      end
      if (cl == 2 && fr.w[0][31:16] != ecw && fr.w[0][31:16] != 0)
        fail($sformatf("downstream TX HFN %0d X %0d control word %04h, expected %04h", hfn_of(u), fr.x, fr.w[0][31:16], ecw));
      dl_part_checked++;
      note($sformatf("downstream TX frame HFN %0d X %0d cut after %0d words", hfn_of(u), fr.x, nw));
    endfunction

    // upstream TX FIFO empty at t: the port half sends zeros and restarts 32
    // clk_up cycles after an upstream RX K28.5 word at which it holds a word, with
    // frame X 0; that is the first of tries hyperframe starts after t, and without
    // must the port may wait through all of them
    bit ul_wait_on;
    int ul_wait_k;
    int ul_wait_tries;
    bit ul_wait_must;
    bit ul_wait_early;
    bit ul_late_on;

    function void ul_underflow(real t, int tries, bit must);
      // the port half empties the FIFO while it waits, so only the catch-up of
      // late core frames during its start delay fills it
      if (!must) begin
        slips[2] = 1;
        slips_on[2] = 1;
      end
      ul_late_on = 0;
      ul_wait_on = 1;
      ul_wait_k = up_next_k(t);
      ul_wait_tries = tries;
      ul_wait_must = must;
      ul_wait_early = 0;
      quiet_ul = 1;
      ul_mon_reset();
      ul_zero_check = 0;
    endfunction

    function void ul_wait_word(bit [31:0] d, bit [3:0] k, real t);
      real te;
      te = up_time(ul_wait_k) + ul_delay_ref * t_up;
      if (t < te - 0.5 * t_up) begin
        if (!ul_wait_early && (d != 0 || k != 0)) begin
          fail($sformatf("upstream TX sends %08h/%h while it waits for HFN %0d X 0", d, k, hfn_of(ul_wait_k)));
          ul_wait_early = 1;
        end
        return;
      end
      if (d == UP_SYNC && k == 4'b1000) begin
        note($sformatf("upstream TX restarts at HFN %0d X 0", hfn_of(ul_wait_k)));
        if (ul_wait_must) quiet_ul = 0;
        ul_wait_on = 0;
        slips_on[2] = 0;
        return;
      end
      if (d == 0 && k == 0 && ul_wait_tries > 1) begin
        ul_wait_tries--;
        ul_wait_k += 256;
        return;
      end
      ul_wait_on = 0;
      slips_on[2] = 0;
      if (d == 0 && k == 0 && !ul_wait_must) begin
        note("upstream TX still waits");
        return;
      end
      fail($sformatf("upstream TX sends %08h/%h where its restart with the K28.5 word of HFN %0d X 0 is due", d, k, hfn_of(ul_wait_k)));
      ul_late_on = 1;
      ul_late_t = t;
    endfunction

    // where the frames went after a wrong restart; with ul_relearn set the
    // monitor follows them again from a K28.5 word a hyperframe after the restart
    bit ul_relearn;
    real ul_late_t;

    function void ul_late(real t);
      int u;
      real d;
      u = up_at(t);
      u = u - x_of(u);
      d = (t - up_t0[u]) / t_up;
      if (!ul_relearn || t > ul_late_t + 128.0 * 16.0 * t_up) ul_late_on = 0;
      else return;
      note($sformatf("upstream TX K28.5 of HFN %0d comes %0.2f word cycles after the upstream RX one, %0.2f before the slip",
                     hfn_of(u), d, ul_delay_ref));
      if (!ul_relearn) return;
      ul_mon_reset();
      ul_delay_ref = d;
      ulf_delay_ref = -1;
      ul_zero_check = 0;
      quiet_ul = 0;
    endfunction

    // downstream frames read from t on, and back more frames before, are not
    // judged while the port stays in sync
    function void dn_unjudged(real t, int back = 0);
      int v;
      v = dn_at(t) - 1 - back;
      if (dn_ep.size() == 0 || dn_ep[$].end_max != NEVER) return;
      if (dn_ep[$].end_min == NEVER || v < dn_ep[$].end_min) dn_ep[$].end_min = v;
    endfunction

    // downstream RX slip: the deframer takes every later word early, and the
    // second downstream hyperframe start after the slip finds no K28.5; the
    // deframer then hunts and relocks
    function void dn_slip(real t_slip);
      int k;
      k = dn_next_k(t_slip) + 256;
      slips[1] = 1;
      if (dn_ep.size() > 0 && dn_ep[$].end_max == NEVER) begin
        dn_unjudged(t_slip);
        dn_ep[$].end_max = k + 7;
        // the store takes control words from the wrong words from here on
        dn_ep[$].slip_at = dn_at(t_slip) - 1;
      end
      dn_restart(dn_time(k) + 1.0, dn_time(k + 7));
      cnt_exact[R_CRC_ERRORS] = 0;
      note($sformatf("downstream RX slip, sync lost at downstream HFN %0d X 0", hfn_of(k)));
    endfunction

    // upstream RX slip: core frames from the slip on are not judged, and the
    // second hyperframe start after it finds no K28.5
    function int up_slip(real t);
      int u;
      slips[0] = 1;
      u = up_at(t) - 1;
      if (eng_on && u < eng_stop) eng_stop = u;
      cnt_exact[R_CRC_ERRORS] = 0;
      u = up_next_k(t) + 256;
      note($sformatf("upstream RX slip, sync lost at HFN %0d X 0", hfn_of(u)));
      return u;
    endfunction

    // end of run

    function void final_checks();
      foreach (own_q[i]) if (!own_q[i].done && !own_q[i].may_drop) fail($sformatf("acknowledgement never came: %s", own_q[i].str()));
      foreach (dnack_q[i]) if (!dnack_q[i].done && !dnack_q[i].may_drop) fail($sformatf("acknowledgement never came: %s", dnack_q[i].str()));
      if (fwd_q.size() > 0) fail($sformatf("%0d forwarded packets never came", fwd_q.size()));
      if (up_pq.size() > 0) fail($sformatf("bench: %0d packets still queued upstream", up_pq.size()));
    endfunction

  endclass

endpackage
