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

incr rerouted [detailed_route_eco $results/slip_route_pass.log -verbose 1 -output_drc $results/slip_route.drc.rpt]
# diodes for what the detailed routes still break; they make way as the new
# cells did
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  incr rerouted [diode_round {sg13g2_fill_1 sg13g2_fill_2}]
  incr rerouted [detailed_route_eco $results/slip_route_pass.log -verbose 1 -output_drc $results/slip_route.drc.rpt]
}
puts "slip: $rerouted nets routed again in all"
set out [open $rerouted_file w]
puts $out $rerouted
close $out
if { [check_antennas] } {
  utl::warn FLW 917 "slip: antenna violations remain after three rounds"
}
write_db $::env(SLIP_ROUTE_OUT)
