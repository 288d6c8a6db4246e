diff -ruN a/rtl/adm.v b/rtl/adm.v
--- a/rtl/adm.v
+++ b/rtl/adm.v
@@ -179,6 +179,8 @@
     wire [35:0] dn_tx_word;
     wire [5:0]  dn_tx_fill;
     wire        up_rx_mark;
+    wire [3:0]  fifo_slip;
+    wire        up_tx_restart;
 
     port_fifo #(
         .READ_MODE (0)
@@ -198,7 +200,9 @@
         .rd_mark       (1'b0),
         .rd_data       (up_rx_rd_data),
         .rd_count      (up_rx_rd_count),
-        .rd_peer_reset (up_rx_peer_reset)
+        .rd_peer_reset (up_rx_peer_reset),
+        .slip          (fifo_slip[0]),
+        .wr_restart    ()
     );
 
     port_fifo #(
@@ -219,7 +223,9 @@
         .rd_mark       (1'b0),
         .rd_data       (up_tx_word),
         .rd_count      (),
-        .rd_peer_reset ()
+        .rd_peer_reset (),
+        .slip          (fifo_slip[2]),
+        .wr_restart    (up_tx_restart)
     );
 
     port_fifo #(
@@ -240,7 +246,9 @@
         .rd_mark       (1'b0),
         .rd_data       (dn_rx_rd_data),
         .rd_count      (dn_rx_rd_count),
-        .rd_peer_reset (dn_rx_peer_reset)
+        .rd_peer_reset (dn_rx_peer_reset),
+        .slip          (fifo_slip[1]),
+        .wr_restart    ()
     );
 
     port_fifo #(
@@ -261,7 +269,9 @@
         .rd_mark       (up_rx_mark),
         .rd_data       (dn_tx_word),
         .rd_count      (),
-        .rd_peer_reset ()
+        .rd_peer_reset (),
+        .slip          (fifo_slip[3]),
+        .wr_restart    ()
     );
 
     assign up_tx_k = up_tx_word[35:32];
@@ -393,6 +403,7 @@
         .dn_missed     (dn_missed),
         .dn_tx_fill    (dn_tx_fill),
         .dn_rx_arrival (dn_rx_arrival),
+        .fifo_slip     (fifo_slip),
         .vs_first      (vs_first),
         .vs_last       (vs_last),
         .dl_delay      (dl_delay),
@@ -825,6 +836,7 @@
         .frm_bfn       (frm_bfn),
         .up_sync       (up_sync),
         .dn_sync       (dn_sync),
+        .restart       (up_tx_restart),
         .ul_offset     (ul_offset),
         .ul_copy       (ul_copy),
         .vs_first      (vs_first),
diff -ruN a/rtl/cfg.v b/rtl/cfg.v
--- a/rtl/cfg.v
+++ b/rtl/cfg.v
@@ -43,6 +43,7 @@
     input  wire        dn_missed,
     input  wire [5:0]  dn_tx_fill,
     input  wire [4:0]  dn_rx_arrival,
+    input  wire [3:0]  fifo_slip,
 
     output wire [5:0]  vs_first,
     output wire [5:0]  vs_last,
@@ -205,12 +206,13 @@
 
     wire write_in_rw = (job_first >= 32'h001) & (job_end <= 32'h00C);
     wire write_in_counters = (job_first >= 32'h00E) & (job_end <= 32'h012);
+    wire write_in_slips = (job_first == 32'h016) & (job_end == 32'h016);
     wire write_in_cfg = (job_first >= CARRIER_CFG) & (job_end <= CARRIER_CFG + CARRIER_SPAN);
     wire write_in_size = (job_first >= CARRIER_SIZE) & (job_end <= CARRIER_SIZE + CARRIER_SPAN);
     wire write_in_flags = (job_first >= CARRIER_FLAGS) & (job_end <= CARRIER_FLAGS + CARRIER_SPAN);
-    wire write_ok = write_in_rw | write_in_counters | write_in_cfg | write_in_size | write_in_flags;
+    wire write_ok = write_in_rw | write_in_counters | write_in_slips | write_in_cfg | write_in_size | write_in_flags;
     wire table_ok = (job_first >= 32'h100) & (job_end <= 32'h2FF);
-    wire read_in_globals = (job_first <= 32'h015);
+    wire read_in_globals = (job_first <= 32'h016);
     wire read_in_cfg = (job_first >= CARRIER_CFG) & (job_first <= CARRIER_CFG + CARRIER_SPAN);
     wire read_in_size = (job_first >= CARRIER_SIZE) & (job_first <= CARRIER_SIZE + CARRIER_SPAN);
     wire read_in_flags = (job_first >= CARRIER_FLAGS) & (job_first <= CARRIER_FLAGS + CARRIER_SPAN);
@@ -438,6 +440,7 @@
         .dn_tx_fill     (dn_tx_fill),
         .dn_rx_arrival  (dn_rx_arrival),
         .swap_hfn       (swap_hfn),
+        .fifo_slip      (fifo_slip),
         .vs_first       (vs_first),
         .vs_last        (vs_last),
         .dl_delay       (dl_delay),
diff -ruN a/rtl/cfg_regs.v b/rtl/cfg_regs.v
--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -20,6 +20,7 @@
     input  wire [5:0]  dn_tx_fill,
     input  wire [4:0]  dn_rx_arrival,
     input  wire [7:0]  swap_hfn,
+    input  wire [3:0]  fifo_slip,
     output wire [5:0]  vs_first,
     output wire [5:0]  vs_last,
     output wire [3:0]  dl_delay,
@@ -41,6 +42,7 @@
     localparam ADDR_DN_TX_FILL = 8'h13;
     localparam ADDR_DN_RX_ARRIVAL = 8'h14;
     localparam ADDR_SWAP_HFN = 8'h15;
+    localparam ADDR_FIFO_SLIPS = 8'h16;
 
     // vendor range
     wire       vs_range_clk;
@@ -190,6 +192,17 @@
         end
     endgenerate
 
+    // FIFO slips, upstream RX, downstream RX, upstream TX, downstream TX
+    reg  [3:0] slips_q;
+    wire [3:0] slips_clear = (reg_wr_en & (reg_addr == ADDR_FIFO_SLIPS)) ? reg_wr_data[3:0] : 4'd0;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            slips_q <= 4'd0;
+        else
+            slips_q <= (slips_q & ~slips_clear) | fifo_slip;
+    end
+
     // read mux
     wire [15:0] status = {10'd0, commit_pending, tables_busy, ul_bank, dl_bank, dn_sync, up_sync};
 
@@ -217,6 +230,7 @@
             ADDR_DN_TX_FILL:    rd_data = {10'd0, dn_tx_fill};
             ADDR_DN_RX_ARRIVAL: rd_data = {11'd0, dn_rx_arrival};
             ADDR_SWAP_HFN:      rd_data = {8'd0, swap_hfn};
+            ADDR_FIFO_SLIPS:    rd_data = {12'd0, slips_q};
             default:            rd_data = 16'h0000;
         endcase
     end
diff -ruN a/rtl/port_fifo.v b/rtl/port_fifo.v
--- a/rtl/port_fifo.v
+++ b/rtl/port_fifo.v
@@ -16,7 +16,9 @@
     input         rd_mark,
     output [35:0] rd_data,
     output [5:0]  rd_count,
-    output        rd_peer_reset
+    output        rd_peer_reset,
+    output        slip,
+    output        wr_restart
 );
 
     localparam READ_CORE  = 0;
@@ -75,6 +77,21 @@
     assign write = wr_en & ~full & ~wr_clear & wr_accept;
     assign wptr_next = wptr_q + {5'd0, write};
 
+    // slip, a word dropped because the FIFO is full
+    wire wr_slip = wr_en & full & ~wr_clear;
+
+    // A reset of the reader moves the synchronized read pointer up to a cycle
+    // before the clear arrives, which can show a false full for that cycle, so
+    // a slip is held a cycle and dropped if the clear comes.
+    reg  wr_slip_q;
+
+    always @(posedge wr_clk or negedge wr_rst_n) begin
+        if (!wr_rst_n)
+            wr_slip_q <= 1'b0;
+        else
+            wr_slip_q <= wr_slip;
+    end
+
     // The downstream TX half takes no word after a clear or a lost word until
     // the next hyperframe start, so its port half never starts inside a frame.
     // The core keeps framing through a downstream reset.
@@ -230,6 +247,47 @@
 
             assign wr_fill = 6'd0;
 
+            // Slips reach the core as a toggle. A reset of either half can move
+            // the toggle or the flops behind it, so no slip is taken while the
+            // reader is cleared and for three cycles after.
+            reg       slip_toggle_q;
+            wire      slip_toggle_sync;
+            reg       slip_toggle_seen_q;
+            reg       slip_edge_q;
+            reg [1:0] slip_arm_q;
+
+            always @(posedge wr_clk or negedge wr_rst_n) begin
+                if (!wr_rst_n)
+                    slip_toggle_q <= 1'b0;
+                else if (wr_slip)
+                    slip_toggle_q <= ~slip_toggle_q;
+            end
+
+            sync_2ff u_sync_slip (
+                .clk   (rd_clk),
+                .rst_n (rd_rst_n),
+                .d     (slip_toggle_q),
+                .q     (slip_toggle_sync)
+            );
+
+            always @(posedge rd_clk or negedge rd_rst_n) begin
+                if (!rd_rst_n) begin
+                    slip_toggle_seen_q <= 1'b0;
+                    slip_edge_q <= 1'b0;
+                    slip_arm_q <= 2'd0;
+                end else begin
+                    slip_toggle_seen_q <= slip_toggle_sync;
+                    slip_edge_q <= (slip_arm_q == 2'd3) & (slip_toggle_sync ^ slip_toggle_seen_q);
+                    if (rd_clear)
+                        slip_arm_q <= 2'd0;
+                    else if (slip_arm_q != 2'd3)
+                        slip_arm_q <= slip_arm_q + 2'd1;
+                end
+            end
+
+            assign slip = slip_edge_q & ~rd_clear;
+            assign wr_restart = 1'b0;
+
         end else if (READ_MODE == READ_UP_TX) begin : g_up_tx_read
 
             localparam [1:0] WAIT = 2'd0;
@@ -240,8 +298,11 @@
             reg [4:0] delay_q;
             wire      due;
 
+            // The port half discards what the FIFO holds while it waits, and an
+            // underflow restarts the framer at its next frame with X = 0, so that
+            // the port half starts again as at link start with the same pin delay.
             assign due = (state_q == RUN) | ((state_q == DELAY) & (delay_q == 5'd0));
-            assign read = due & (count != 6'd0) & ~rd_clear;
+            assign read = (due | (state_q == WAIT)) & (count != 6'd0) & ~rd_clear;
 
             always @(posedge rd_clk or negedge rd_rst_n) begin
                 if (!rd_rst_n) begin
@@ -277,13 +338,41 @@
             always @(posedge rd_clk or negedge rd_rst_n) begin
                 if (!rd_rst_n)
                     data_q <= 36'd0;
-                else if (read)
+                else if (read & due)
                     data_q <= head;
                 else
                     data_q <= 36'd0;
             end
 
+            // underflow, handed to the framer as a toggle
+            reg  restart_toggle_q;
+            wire restart_toggle_sync;
+            reg  restart_toggle_seen_q;
+
+            always @(posedge rd_clk or negedge rd_rst_n) begin
+                if (!rd_rst_n)
+                    restart_toggle_q <= 1'b0;
+                else if ((state_q == RUN) & ~read & ~rd_clear)
+                    restart_toggle_q <= ~restart_toggle_q;
+            end
+
+            sync_2ff u_sync_restart (
+                .clk   (wr_clk),
+                .rst_n (wr_rst_n),
+                .d     (restart_toggle_q),
+                .q     (restart_toggle_sync)
+            );
+
+            always @(posedge wr_clk or negedge wr_rst_n) begin
+                if (!wr_rst_n)
+                    restart_toggle_seen_q <= 1'b0;
+                else
+                    restart_toggle_seen_q <= restart_toggle_sync;
+            end
+
+            assign wr_restart = restart_toggle_sync ^ restart_toggle_seen_q;
             assign wr_fill = 6'd0;
+            assign slip = wr_slip_q & ~wr_clear;
 
         end else if (READ_MODE == READ_DN_TX) begin : g_dn_tx_read
 
@@ -365,6 +454,8 @@
             end
 
             assign wr_fill = wr_fill_q;
+            assign slip = wr_slip_q & ~wr_clear;
+            assign wr_restart = 1'b0;
 
         end
     endgenerate
diff -ruN a/rtl/up_framer.v b/rtl/up_framer.v
--- a/rtl/up_framer.v
+++ b/rtl/up_framer.v
@@ -7,6 +7,7 @@
     input      [11:0] frm_bfn,
     input             up_sync,
     input             dn_sync,
+    input             restart,
     input      [7:0]  ul_offset,
     input      [63:0] ul_copy,
     input      [5:0]  vs_first,
@@ -53,9 +54,12 @@
 
     assign frame_on = frm_start & up_sync & (run_q | (frm_x == 8'd0));
 
+    // after an underflow of the port half the framer starts again at X = 0
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             run_q <= 1'b0;
+        else if (restart)
+            run_q <= 1'b0;
         else if (frm_start)
             run_q <= frame_on;
     end
