if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# The divider state is a status output with no budget of its own: it is bounded,
# and the output delay keeps its hold check.
set outside [at_mean_arrival clk_tst]
set_output_delay {*}$outside 0.0 [get_ports tst_phase*]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports tst_phase*]

# The resets and tst_mbist_start are asynchronous and enter through synchronizers
# (reset_sync, sync_2ff). They are bounded and not held, and the input delay is there
# only to give each port a clock.
set asynchronous [get_ports {rst_core_n rst_up_n rst_dn_n rst_tst_n tst_mbist_start}]
set_input_delay 0.0 -clock clk_tst $asynchronous
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# In func mode the paths below cross unrelated clocks, so they are bounded and their
# hold is not checked. In the test modes both ends run on shift clocks of one divider,
# so they stay ordinary paths with their hold checked.
if { [llength [get_clocks -quiet shift_clk*]] == 0 } {
  set first_stages [get_pins *.stage1_q*/D]
  # Every synchronizer's first stage takes a signal of another clock: Gray pointer
  # bits, the other side's reset, single-bit toggles.
  set_max_delay 8.0 -ignore_clock_latency -to $first_stages
  set_false_path -hold -to $first_stages

  foreach fifo {u_up_rx_fifo u_up_tx_fifo u_dn_rx_fifo u_dn_tx_fifo} {
    set words [get_cells $fifo.g_row*word_q*]
    set heads [get_cells $fifo.data_q*]
    # FIFO words are written in one clock and read in the other once the synchronized
    # pointer shows them, so they are stable when read.
    set_max_delay 8.0 -ignore_clock_latency -from $words -to $heads
    set_false_path -hold -from $words -to $heads
  }

  # The downstream TX port half also reads the head word to start or to drop it,
  # under the same pointer qualification, so its pointer, run and fill flops take
  # the words as its head register does.
  set words [get_cells u_dn_tx_fifo.g_row*word_q*]
  set head_users [get_cells {u_dn_tx_fifo.rptr_q* u_dn_tx_fifo.rptr_gray_q* u_dn_tx_fifo.*g_dn_tx_read.run_q*
    u_dn_tx_fifo.*g_dn_tx_read.fill_q* u_dn_tx_fifo.*g_dn_tx_read.fill_toggle_q*}]
  set_max_delay 8.0 -ignore_clock_latency -from $words -to $head_users
  set_false_path -hold -from $words -to $head_users

  set fill [get_cells u_dn_tx_fifo.*g_dn_tx_read.fill_q*]
  set fill_core [get_cells u_dn_tx_fifo.*g_dn_tx_read.wr_fill_q*]
  # The downstream TX fill is latched at the start and loaded into the core copy on
  # a synchronized toggle edge, many cycles after it settles.
  set_max_delay 8.0 -ignore_clock_latency -from $fill -to $fill_core
  set_false_path -hold -from $fill -to $fill_core
}
