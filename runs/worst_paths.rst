Worst paths
===========

Run c3
------

The worst paths of each mode in the sign-off of run c3 (``make signoff`` from
a clean checkout of 77ef9f5; func variant, the sign-off's own reports, which
list up to five paths a path group). Slack is in ns, the group is the
capturing clock. Capture mode times the same paths as shift mode and reads
the same figures. The paths are those of run c2, within 30 ps: the ECO
stage's setup sizing, new since c2, found no path under its 0.1 ns margin
(worst 0.21 ns on the ECO stage's own estimate) and sized nothing. The
worst functional setup path keeps 0.186 ns, 2.1% of the period.

func mode, setup at the slow corner::

   +0.186  clk_core   u_dl_remap.copy_data[6]$_DFF_PN0_ -> u_dl_remap.store_addr[7]$_DFF_PN0_
   +0.355  clk_core   u_cfg.u_regs.ul_offset_q[1]$_DFF_PN0_ -> u_tul1.u_macro
   +0.357  clk_core   u_cfg.u_regs.ul_offset_q[1]$_DFF_PN0_ -> u_tul1.u_macro
   +0.386  clk_core   u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[9].u_carrier_state.drain_pending$_DFFE_PN0P_
   +0.430  clk_core   loc_dl_tready -> u_loc_dl.queue1[1]$_DFFE_PN0P_
   +2.857  asynchronous u_clk_rst.func_run_q$_DFF_PN0_ -> u_dl_remap.store_data[27]$_DFF_PN0_
   +2.857  asynchronous u_clk_rst.func_run_q$_DFF_PN0_ -> u_dl_remap.carrier_data[24]$_DFF_PN0_
   +2.857  asynchronous u_clk_rst.func_run_q$_DFF_PN0_ -> u_dl_remap.store_data[24]$_DFF_PN0_
   +2.857  asynchronous u_clk_rst.func_run_q$_DFF_PN0_ -> u_dl_remap.store_data[28]$_DFF_PN0_
   +2.857  asynchronous u_clk_rst.func_run_q$_DFF_PN0_ -> u_dl_remap.store_data[23]$_DFF_PN0_

func mode, hold at the fast corner::

   +0.056  clk_core   u_dn_framer.wr_wait_data_q[0]$_DFFE_PN0P_ -> u_cwu.u_macro
   +0.063  clk_core   u_ul_remap.head1_word[21]$_DFFE_PN0P_ -> u_ulr1.u_macro
   +0.068  clk_core   u_dn_framer.wr_wait_data_q[3]$_DFFE_PN0P_ -> u_cwu.u_macro
   +0.069  clk_core   u_dl_remap.copy_data[1]$_DFF_PN0_ -> u_tdl0.u_macro
   +0.077  clk_core   u_ul_remap.head1_word[5]$_DFFE_PN0P_ -> u_ulr1.u_macro
   +0.111  clk_up     u_up_tx_fifo.data_q[24]$_DFF_PN0_ -> up_tx_data[24]
   +0.113  clk_up     u_up_tx_fifo.data_q[13]$_DFF_PN0_ -> up_tx_data[13]
   +0.114  clk_up     u_up_tx_fifo.data_q[25]$_DFF_PN0_ -> up_tx_data[25]
   +0.114  clk_up     u_up_tx_fifo.data_q[10]$_DFF_PN0_ -> up_tx_data[10]
   +0.116  clk_up     u_up_tx_fifo.data_q[9]$_DFF_PN0_ -> up_tx_data[9]

shift mode, setup at the slow corner::

   +0.483  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[5].u_carrier_state.drain_pending$_DFFE_PN0P_
   +0.718  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[4].u_carrier_state.drain_count[4]$_DFFE_PN0P_
   +0.778  shift_clk2 u_dl_remap.copy_data[6]$_DFF_PN0_ -> car[5].u_carrier_state.drain_count[9]$_DFFE_PN0P_
   +0.789  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[4].u_carrier_state.drop_count[4]$_DFF_PN0_
   +0.803  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[4].u_carrier_state.drain_pending$_DFFE_PN0P_
   +0.946  path       up_rx_data[28] -> u_up_rx_fifo.g_row[4].word_q[28]$_DFFE_PN0P_
   +0.954  path       up_rx_data[28] -> u_up_rx_fifo.g_row[5].word_q[28]$_DFFE_PN0P_
   +0.957  path       up_rx_data[28] -> u_up_rx_fifo.g_row[6].word_q[28]$_DFFE_PN0P_
   +0.960  path       up_rx_data[28] -> u_up_rx_fifo.g_row[2].word_q[28]$_DFFE_PN0P_
   +0.961  path       up_rx_data[28] -> u_up_rx_fifo.g_row[3].word_q[28]$_DFFE_PN0P_

shift mode, hold at the fast corner::

   +0.039  shift_clk3 tst_si[12] -> u_ulr0.dout[11]$_DFF_PN0_
   +0.078  shift_clk1 tst_si[6] -> u_dl_remap.valid0[17]$_DFF_PN0_
   +0.088  shift_clk0 u_cfg.u_forward.data_q[89]$_DFF_PN0_ -> u_cfg.u_rx_up.store[0].store_q[9]$_DFF_PN0_
   +0.090  shift_clk2 tst_si[8] -> u_up_tx_fifo.g_row[15].word_q[14]$_DFFE_PN0P_
   +0.091  shift_clk0 u_cfg.u_forward.data_q[177]$_DFF_PN0_ -> u_cfg.u_rx_up.store[8].store_q[11]$_DFF_PN0_
   +0.094  shift_clk0 u_cfg.u_forward.data_q[161]$_DFF_PN0_ -> u_cfg.u_rx_up.store[1].store_q[11]$_DFF_PN0_
   +0.094  shift_clk0 u_cfg.u_forward.data_q[137]$_DFF_PN0_ -> u_cfg.u_rx_up.store[11].store_q[9]$_DFF_PN0_
   +0.094  shift_clk0 u_cfg.u_forward.data_q[25]$_DFF_PN0_ -> u_cfg.u_rx_up.store[1].store_q[9]$_DFF_PN0_
   +0.095  shift_clk2 u_ul_remap.seen0[122]$_DFFE_PN0P_ -> u_ul_remap.seen0[89]$_DFFE_PN0P_
   +0.099  shift_clk2 u_ul_remap.seen1[40]$_DFFE_PN0P_ -> u_ul_remap.seen1[122]$_DFFE_PN0P_

Run c2
------

The worst paths of each mode in the sign-off of run c2 (func variant, the
sign-off's own reports, which list up to five paths a path group). Slack is
in ns, the group is the capturing clock. Capture mode times the same paths as
shift mode and reads the same figures. The drain path into
``u_loc_dl.cur_left`` (F1 in the design review), the slowest functional path
of every earlier routed run, is no longer among them, and the worst
functional setup path keeps 0.199 ns, 2.3% of the period.

func mode, setup at the slow corner::

   +0.199  clk_core   u_dl_remap.copy_data[6]$_DFF_PN0_ -> u_dl_remap.store_addr[7]$_DFF_PN0_
   +0.325  clk_core   u_cfg.u_regs.ul_offset_q[1]$_DFF_PN0_ -> u_tul1.u_macro
   +0.401  clk_core   u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[9].u_carrier_state.drain_pending$_DFFE_PN0P_
   +0.411  clk_core   u_cfg.u_regs.ul_offset_q[1]$_DFF_PN0_ -> u_tul1.u_macro
   +0.434  clk_core   loc_dl_tready -> u_loc_dl.queue1[1]$_DFFE_PN0P_

func mode, hold at the fast corner::

   +0.056  clk_core   u_dn_framer.wr_wait_data_q[0]$_DFFE_PN0P_ -> u_cwu.u_macro
   +0.062  clk_core   u_ul_remap.head1_word[21]$_DFFE_PN0P_ -> u_ulr1.u_macro
   +0.069  clk_core   u_dn_framer.wr_wait_data_q[3]$_DFFE_PN0P_ -> u_cwu.u_macro
   +0.069  clk_core   u_dl_remap.copy_data[1]$_DFF_PN0_ -> u_tdl0.u_macro
   +0.076  clk_core   u_cwu.bist_addr_q[4]$_DFF_PN0_ -> u_cwu.u_macro
   +0.111  clk_up     u_up_tx_fifo.data_q[24]$_DFF_PN0_ -> up_tx_data[24]
   +0.113  clk_up     u_up_tx_fifo.data_q[13]$_DFF_PN0_ -> up_tx_data[13]
   +0.114  clk_up     u_up_tx_fifo.data_q[25]$_DFF_PN0_ -> up_tx_data[25]
   +0.114  clk_up     u_up_tx_fifo.data_q[10]$_DFF_PN0_ -> up_tx_data[10]
   +0.116  clk_up     u_up_tx_fifo.data_q[9]$_DFF_PN0_ -> up_tx_data[9]

shift mode, setup at the slow corner::

   +0.513  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[5].u_carrier_state.drain_pending$_DFFE_PN0P_
   +0.717  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[4].u_carrier_state.drain_count[4]$_DFFE_PN0P_
   +0.780  shift_clk2 u_dl_remap.copy_data[6]$_DFF_PN0_ -> car[5].u_carrier_state.drain_count[9]$_DFFE_PN0P_
   +0.787  shift_clk2 u_dl_remap.carrier_id[0]$_DFF_PN0_ -> car[4].u_carrier_state.drop_count[4]$_DFF_PN0_
   +0.808  shift_clk2 u_dl_remap.copy_data[6]$_DFF_PN0_ -> car[5].u_carrier_state.drop_count[9]$_DFF_PN0_
   +0.956  path       up_rx_data[28] -> u_up_rx_fifo.g_row[4].word_q[28]$_DFFE_PN0P_
   +0.963  path       up_rx_data[28] -> u_up_rx_fifo.g_row[5].word_q[28]$_DFFE_PN0P_
   +0.966  path       up_rx_data[28] -> u_up_rx_fifo.g_row[6].word_q[28]$_DFFE_PN0P_
   +0.969  path       up_rx_data[28] -> u_up_rx_fifo.g_row[2].word_q[28]$_DFFE_PN0P_
   +0.970  path       up_rx_data[28] -> u_up_rx_fifo.g_row[3].word_q[28]$_DFFE_PN0P_

shift mode, hold at the fast corner::

   +0.037  shift_clk3 tst_si[12] -> u_ulr0.dout[11]$_DFF_PN0_
   +0.077  shift_clk1 tst_si[6] -> u_dl_remap.valid0[17]$_DFF_PN0_
   +0.087  shift_clk0 u_cfg.u_forward.data_q[89]$_DFF_PN0_ -> u_cfg.u_rx_up.store[0].store_q[9]$_DFF_PN0_
   +0.089  shift_clk2 tst_si[8] -> u_up_tx_fifo.g_row[15].word_q[14]$_DFFE_PN0P_
   +0.089  shift_clk0 u_cfg.u_forward.data_q[177]$_DFF_PN0_ -> u_cfg.u_rx_up.store[8].store_q[11]$_DFF_PN0_
   +0.092  shift_clk0 u_cfg.u_forward.data_q[161]$_DFF_PN0_ -> u_cfg.u_rx_up.store[1].store_q[11]$_DFF_PN0_
   +0.092  shift_clk0 u_cfg.u_forward.data_q[25]$_DFF_PN0_ -> u_cfg.u_rx_up.store[1].store_q[9]$_DFF_PN0_
   +0.092  shift_clk0 u_cfg.u_forward.data_q[137]$_DFF_PN0_ -> u_cfg.u_rx_up.store[11].store_q[9]$_DFF_PN0_
   +0.098  shift_clk2 u_ul_remap.seen0[122]$_DFFE_PN0P_ -> u_ul_remap.seen0[89]$_DFFE_PN0P_
   +0.102  shift_clk2 u_ul_remap.seen1[40]$_DFFE_PN0P_ -> u_ul_remap.seen1[122]$_DFFE_PN0P_

Run base
--------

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
