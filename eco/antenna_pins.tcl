# A trial repair, not part of make signoff: a diode beside each macro input
# pin that tests/antenna_strict/pins.sh lists over the antenna ratio, on a
# copy of a final database, with every other cell locked; the diodes' nets
# and the nets that cross the diodes are routed again.
# usage: ANT_IN=<final odb> ANT_PINS=<output of pins.sh> ANT_OUT=<folder>
#        openroad -no_init -exit -threads N eco/antenna_pins.tcl
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/eco/make_way.tcl
set out $::env(ANT_OUT)
file mkdir $out
read_db $::env(ANT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project_dir/flow/fastroute.tcl

set in [open $::env(ANT_PINS)]
set pins [regexp -all -inline -line {^antenna macro pins: (\S+/\S+) on } [read $in]]
close $in
if { [llength $pins] == 0 } {
  utl::error FLW 930 "antenna pins: no pin over the ratio in $::env(ANT_PINS)"
}

remove_fillers
set present [inst_names]
set states [lock_placed]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach {line pin} $pins {
  set cut [string last "/" $pin]
  set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
  if { $inst == "NULL" } {
    utl::error FLW 931 "antenna pins: $pin is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
  set net [$iterm getNet]
  # the diode starts 3 um outside the macro's edge that carries the pin, and
  # the legalizer takes it to the nearest free site
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  if { abs([$pin_box yMin] - [$macro_box yMin]) < abs([$pin_box yMax] - [$macro_box yMax]) } {
    set y [expr { [$macro_box yMin] - 3 * $dbu }]
  } else {
    set y [expr { [$macro_box yMax] + 3 * $dbu }]
  }
  set diode [odb::dbInst_create $block $master "ANTENNA_macro_pin_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}
detailed_placement
restore_placed $states
set diodes [new_insts $present]
foreach diode $diodes {
  set box [$diode getBBox]
  set net [[$diode findITerm A] getNet]
  puts [format "antenna pins: %s on %s at (%.2f, %.2f)" [$diode getName] [$net getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
global_route -start_incremental
set diode_nets [reroute_nets_of $diodes]
set crossing [make_way $diodes {}]
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
global_route -end_incremental
puts "antenna pins: [llength $diodes] diodes, $diode_nets nets of theirs and $crossing nets that cross them routed again"
set report $out/antenna_pins_route.drc.rpt
detailed_route_eco $out/antenna_pins_route.log -verbose 1 -output_drc $report -droute_end_iter 30
if { [file size $report] > 0 } {
  utl::error FLW 932 "antenna pins: router markers remain, see $report"
}
if { [check_antennas] } {
  utl::error FLW 933 "antenna pins: check_antennas finds violations after the repair"
}
write_db $out/antenna_pins.odb
