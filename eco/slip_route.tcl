# detailed routing of the patched database of the FIFO slip flags, with
# antenna rounds on what is left
# usage: SLIP_IN=<patched odb> SLIP_ROUTE_OUT=<odb> SLIP_RESULTS=<folder>
#        openroad -exit -threads N eco/slip_route.tcl
# or sourced at the end of eco/slip_patch.tcl, on the database in memory
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(SLIP_RESULTS)
source $project_dir/eco/make_way.tcl

if { ![info exists ::slip_in_session] } {
  read_db $::env(SLIP_IN)
}
set block [ord::get_db_block]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project_dir/flow/fastroute.tcl
set rerouted 0
set rerouted_file $results/slip_rerouted.txt
if { [file exists $rerouted_file] } {
  set in [open $rerouted_file]
  set rerouted [string trim [read $in]]
  close $in
}

# The router's passes end at 30: where a few markers stay past the stubborn
# passes (run slip4 kept 20 from pass 21 on), their nets and those near them
# get new guides and the next route starts there afresh.
proc route_until_clean { } {
  set results $::results
  set report $results/slip_route.drc.rpt
  set count [detailed_route_eco $results/slip_route_pass.log -verbose 1 -output_drc $report -droute_end_iter 30]
  write_db $results/5_2_routed.odb
  for { set round 0 } { $round < 3 && [file size $report] > 0 } { incr round } {
    global_route -start_incremental
    set cleared [clear_markers $report]
    global_route -end_incremental
    if { $cleared == 0 } {
      break
    }
    incr count $cleared
    incr count [detailed_route_eco $results/slip_route_pass.log -verbose 1 -output_drc $report -droute_end_iter 30]
  }
  if { [file size $report] > 0 } {
    utl::warn FLW 921 "slip: router markers remain after three rounds, see $report"
  }
  return $count
}

incr rerouted [route_until_clean]
# diodes for what the detailed routes still break; they make way as the new
# cells did
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  incr rerouted [diode_round {sg13g2_fill_1 sg13g2_fill_2}]
  incr rerouted [route_until_clean]
}
puts "slip: $rerouted nets routed again in all"
set out [open $rerouted_file w]
puts $out $rerouted
close $out
if { [check_antennas] } {
  utl::warn FLW 917 "slip: antenna violations remain after three rounds"
}
write_db $::env(SLIP_ROUTE_OUT)
