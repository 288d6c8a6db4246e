[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { tst_se = 0, tst_mode = 0 }
ports = ["tst_so*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[coverage.exclude]]
module = "ul_remap"
text = ["tail0_valid ? tail0_addr", "tail0_valid ? tail0_word", "if (head0_valid) begin",
        "tail1_valid ? tail1_addr", "tail1_valid ? tail1_word", "if (head1_valid) begin"]
reason = "downstream slots reach ul_remap at most two cycles in a row (slots 6 and 7 complete in one word), so a bank's write queue never holds a second slot"

[[coverage.exclude]]
module = "mbist"
text = ["else if (mismatch != 14'd0)"]
reason = "a miscompare needs a defective memory; the memory models have no fault and the bench may not force one inside the design"

[[coverage.exclude]]
module = "up_framer"
text = ["slot_q <= slot_ok ? ul_slot_data : 30'd0;"]
reason = "ul_remap runs every core frame in sync once the 256-cycle table clear is over, and sync takes two hyperframes after any reset, so every slot that the framer takes is presented"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "constant_output"
names = ["up_tx_k[0]", "up_tx_k[1]", "up_tx_k[2]", "dn_tx_k[0]", "dn_tx_k[1]", "dn_tx_k[2]"]
reason = "a framer sends K28.5 only in the top byte of word 0, so the K flags of the three lower bytes are always 0"

[[allow]]
what = "unread_input"
names = ["up_rx_k[0]", "up_rx_k[1]", "up_rx_k[2]", "dn_rx_k[0]", "dn_rx_k[1]", "dn_rx_k[2]", "loc_ul_tdata[15]", "loc_ul_tdata[31]", "loc_ul_tlast"]
reason = "the deframers look for K28.5 in the top byte only, a local uplink sample carries 15-bit I and Q in the low bits of each half, and the uplink stream has no packets, so tlast is accepted and ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wptr_gray_q", "u_*_fifo.rptr_gray_q", "u_*_fifo.wptr_q[5]"]
reason = "Gray-coded FIFO pointers; synthesis merges the top Gray bit with the top binary bit, which are equal"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst.func_run_q", "u_clk_rst.u_rsync_up.stage2_q", "u_clk_rst.u_rsync_dn.stage2_q"]
reason = "each FIFO half takes the other side's synchronized reset through a two-flop synchronizer and uses it as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_up_rx_fifo.mark_q", "u_dn_tx_fifo.*fill_toggle_q"]
reason = "toggles: the upstream hyperframe mark for the downstream TX phase count, and the flag that hands DN_TX_FILL to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_rx_fifo.*slip_toggle_q", "u_up_tx_fifo.*restart_toggle_q"]
reason = "toggles: a slip of an RX FIFO on the port clock, and an underflow of the upstream TX port half, each taken into the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tst_mbist_start"]
reason = "tester pin that starts an MBIST session"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_up_n", "rst_dn_n", "rst_tst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.g_row*.word_q"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_dn_tx_fifo.*g_dn_tx_read.fill_q"]
reason = "the core copy loads the fill on the synchronized toggle edge, many cycles after the fill settles"

[[crossing]]
scheme = "other"
from = ["rst_tst_n"]
modes = ["capture"]
reason = "in the test modes rst_tst_n resets every register directly, past the synchronizers, and the tester changes it only while clk_tst is stopped"

[[crossing]]
scheme = "other"
from = ["up_rx_*", "dn_rx_*", "loc_ul_*", "loc_dl_tready"]
modes = ["capture"]
reason = "the tester applies the functional inputs ahead of the capture edges and holds them through the capture; they are bounded in the capture constraints"
