Worst paths of run base
=======================

Worst setup and hold path in each mode and corner, as the whole sign-off of
run base read them (``runs/signoff_base.rst``; the func and shift variants
time alike). Slack is in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack
     - path
   * - func
     - slow_1p08V_125C
     - setup
     - +0.088
     - ``car[6].u_carrier_state.drain_count[4]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D``
   * - func
     - slow_1p08V_125C
     - hold
     - -0.072
     - ``u_dn_framer.wr_wait_data_q[2]$_DFFE_PN0P_/Q to u_cwu.u_macro/A_DIN[2]``
   * - func
     - typ_1p20V_25C
     - setup
     - +1.998
     - ``loc_dl_tready to _178611_/D``
   * - func
     - typ_1p20V_25C
     - hold
     - -0.058
     - ``u_dn_framer.wr_wait_data_q[2]$_DFFE_PN0P_/Q to u_cwu.u_macro/A_DIN[2]``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.769
     - ``loc_dl_tready to _178611_/D``
   * - func
     - fast_1p32V_m40C
     - hold
     - -0.277
     - ``tst_si[7] to u_dn_tx_fifo.g_row[3].word_q[23]$_DFFE_PN0P_/SCD``
   * - shift
     - slow_1p08V_125C
     - setup
     - -0.099
     - ``car[9].u_carrier_state.drain_count[3]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.235
     - ``u_clk_rst.u_rsync_tst.stage1_q$_DFF_PN0_/Q to u_clk_rst.u_rsync_tst.stage2_q$_DFF_PN0_/D``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.618
     - ``car[9].u_carrier_state.drain_count[3]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.132
     - ``u_clk_rst.u_rsync_tst.stage1_q$_DFF_PN0_/Q to u_clk_rst.u_rsync_tst.stage2_q$_DFF_PN0_/D``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.308
     - ``loc_dl_tready to _178611_/D``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.068
     - ``u_cfg.u_forward.data_q[74]$_DFF_PN0_/Q to u_cfg.u_rx_up.store[10].store_q[13]$_DFF_PN0_/SCD``
   * - capture
     - slow_1p08V_125C
     - setup
     - -0.099
     - ``car[9].u_carrier_state.drain_count[3]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.235
     - ``u_clk_rst.u_rsync_tst.stage1_q$_DFF_PN0_/Q to u_clk_rst.u_rsync_tst.stage2_q$_DFF_PN0_/D``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.618
     - ``car[9].u_carrier_state.drain_count[3]$_DFFE_PN0P_/Q to u_loc_dl.cur_left[2]$_DFFE_PN0P_/D``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.132
     - ``u_clk_rst.u_rsync_tst.stage1_q$_DFF_PN0_/Q to u_clk_rst.u_rsync_tst.stage2_q$_DFF_PN0_/D``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.308
     - ``loc_dl_tready to _178611_/D``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.068
     - ``u_cfg.u_forward.data_q[74]$_DFF_PN0_/Q to u_cfg.u_rx_up.store[10].store_q[13]$_DFF_PN0_/SCD``

The slowest functional logic is the local downlink drain: a carrier's drain
count selected into ``u_loc_dl.cur_left`` (+0.088 ns in func at the slow
corner). The same path misses by 0.099 ns in shift and capture, where its two
ends sit in scan groups 10 ns apart with 1.2 ns of uncertainty. The hold
misses are scan data pins behind ``tst_si`` and SRAM data inputs, which the
ECO stage repairs (``runs/eco.rst``).
