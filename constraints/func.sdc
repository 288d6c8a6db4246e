create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_up -period 16.276 [get_ports clk_up]
create_clock -name clk_dn -period 32.552 [get_ports clk_dn]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.489 [get_clocks clk_up]
set_clock_uncertainty -hold 0.05 [get_clocks clk_up]
set_clock_uncertainty -setup 0.977 [get_clocks clk_dn]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dn]

# The divider may run in functional mode too. Its shift clocks are not defined here,
# because the timer would see them at every register behind the clock muxes.
create_clock -name clk_tst -period 10.0 [get_ports clk_tst]
set_clock_uncertainty -setup 0.3 [get_clocks clk_tst]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tst]

# functional mode: the clock muxes pass the port clocks
set_case_analysis 0 [get_ports tst_mode]
# functional mode: scan data pins deselected
set_case_analysis 0 [get_ports tst_se]

source constraints/common.tcl

# upstream port
set outside [at_mean_arrival clk_up]
set_input_delay {*}$outside -max 7.3 [get_ports up_rx_*]
set_input_delay {*}$outside -min 0.0 [get_ports up_rx_*]
set_output_delay {*}$outside -max 7.3 [get_ports up_tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports up_tx_*]

# downstream port
set outside [at_mean_arrival clk_dn]
set_input_delay {*}$outside -max 13.0 [get_ports dn_rx_*]
set_input_delay {*}$outside -min 0.0 [get_ports dn_rx_*]
set_output_delay {*}$outside -max 13.0 [get_ports dn_tx_*]
set_output_delay {*}$outside -min 0.0 [get_ports dn_tx_*]

# local streams
set outside [at_mean_arrival clk_core]
set local_inputs [get_ports {loc_ul_tdata* loc_ul_tdest* loc_ul_tlast loc_ul_tvalid loc_dl_tready}]
set local_outputs [get_ports {loc_dl_tdata* loc_dl_tdest* loc_dl_tlast loc_dl_tvalid loc_ul_tready}]
set_input_delay {*}$outside -max 4.35 $local_inputs
set_input_delay {*}$outside -min 0.0 $local_inputs
set_output_delay {*}$outside -max 4.35 $local_outputs
set_output_delay {*}$outside -min 0.0 $local_outputs

# The scan ports carry nothing in functional mode and have no budget here. Every
# chain begins and ends on a core register, so they are bounded on clk_core and the
# input and output delays keep their hold checks. Scan-in hold against the shift
# clocks is timed and repaired in the shift and capture modes.
set scan_in [get_ports tst_si*]
set scan_out [get_ports tst_so*]
set_input_delay {*}$outside -max 0.0 $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside 0.0 $scan_out
set_max_delay 8.0 -ignore_clock_latency -from $scan_in
set_max_delay 8.0 -ignore_clock_latency -to $scan_out

# The mbist result is read long after it settles and has no budget of its own:
# it is bounded, and the output delay keeps its hold check.
set mbist_result [get_ports {tst_mbist_done tst_mbist_fail}]
set_output_delay {*}$outside 0.0 $mbist_result
set_max_delay 8.0 -ignore_clock_latency -to $mbist_result

# The lockup latches carry only scan data from one tree to the next, which tst_se
# deselects here. They cross clocks in this mode and are bounded like the other crossings.
set lockups [get_pins -quiet scan_lockup_*/Q]
if { [llength $lockups] } {
  set_max_delay 8.0 -ignore_clock_latency -through $lockups
  set_false_path -hold -through $lockups
}
