create_clock -name clk_tst -period 10.0 [get_ports clk_tst]
set_clock_uncertainty -setup 0.3 [get_clocks clk_tst]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tst]

# Each shift clock is the output of its own divider flop. shift_clk0 and shift_clk1
# are the Johnson counter, shift_clk2 and shift_clk3 its inverted phases.
set shift_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
foreach group {0 1 2 3} {
  create_generated_clock -name shift_clk$group -source [get_ports clk_tst] -master_clock clk_tst \
    -edges [lindex $shift_edges $group] [get_pins u_clk_rst.u_sflop$group.u_cell/Q]
}
set_clock_uncertainty -setup 1.2 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk*]

# test modes: the clock muxes pass the shift clocks
set_case_analysis 1 [get_ports tst_mode]
# capture: scan data pins deselected
set_case_analysis 0 [get_ports tst_se]
# the functional clocks are stopped in the test modes
set_case_analysis 0 [get_ports {clk_core clk_up clk_dn}]

source constraints/common.tcl

# scan ports: chains 4g to 4g+3 shift on shift_clk{g}
foreach group {0 1 2 3} {
  set outside [at_mean_arrival shift_clk$group]
  set chains [lmap chain {0 1 2 3} { expr { 4 * $group + $chain } }]
  set scan_in [get_ports [lmap chain $chains { format "tst_si\[%d\]" $chain }]]
  set scan_out [get_ports [lmap chain $chains { format "tst_so\[%d\]" $chain }]]
  set_input_delay {*}$outside -max 16.0 $scan_in
  set_input_delay {*}$outside -min 0.0 $scan_in
  set_output_delay {*}$outside -max 16.0 $scan_out
  set_output_delay {*}$outside -min 0.0 $scan_out
}

# The tester applies the functional inputs ahead of the capture edges and reads the
# outputs after them. They have no budget in the test modes, so they are bounded, and
# the delays on the first shift phase keep their hold checks.
set outside [at_mean_arrival shift_clk0]
set functional_inputs [get_ports {up_rx_* dn_rx_* loc_ul_tdata* loc_ul_tdest* loc_ul_tlast loc_ul_tvalid loc_dl_tready}]
set functional_outputs [get_ports {up_tx_* dn_tx_* loc_dl_tdata* loc_dl_tdest* loc_dl_tlast loc_dl_tvalid loc_ul_tready tst_mbist_done tst_mbist_fail}]
set_input_delay {*}$outside 0.0 $functional_inputs
set_output_delay {*}$outside 0.0 $functional_outputs
set_max_delay 8.0 -ignore_clock_latency -from $functional_inputs
set_max_delay 8.0 -ignore_clock_latency -to $functional_outputs
