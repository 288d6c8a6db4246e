set mode $::env(CHECK_MODE)

if { $mode == "func" } {
  create_clock -name clk_core -period 8.695 [get_ports clk_core]
  create_clock -name clk_up -period 16.276 [get_ports clk_up]
  create_clock -name clk_dn -period 32.552 [get_ports clk_dn]
  set_case_analysis 0 [get_ports {tst_mode tst_se}]
  set ports {
    clk_up {up_rx_*} {up_tx_*}
    clk_dn {dn_rx_*} {dn_tx_*}
    clk_core {loc_ul_tdata* loc_ul_tdest* loc_ul_tlast loc_ul_tvalid loc_dl_tready}
             {loc_dl_tdata* loc_dl_tdest* loc_dl_tlast loc_dl_tvalid loc_ul_tready}
  }
} else {
  create_clock -name clk_tst -period 10.0 [get_ports clk_tst]
  set_case_analysis 1 [get_ports tst_mode]
  set_case_analysis 1 [get_ports tst_se]
  set_case_analysis 0 [get_ports {clk_core clk_up clk_dn}]
  set ports {clk_tst {tst_si*} {tst_so*}}
}
# With the sign-off SPEF the block's outputs hardly see a port load below their
# own wire's, while the views' load tables do, so the ports are compared at the
# tables' first load.
set_load 0.001 [all_outputs]
