# sram input slew
# Wires to the SRAM pins often cross the neighbouring SRAM row, and detailed
# routing made them up to 1.6 times slower than the global routes show (0.8 ns
# against the views' 0.595 ns at the slow corner). Every SRAM input above 0.3 ns
# here gets a buffer next to its pin.
set block [ord::get_db_block]

set slow_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] > 0.3 } {
      lappend slow_pins [list $pin $iterm]
    }
  }
}

# insert_buffer legalizes the whole placement after each buffer once the design
# is routed, so the buffers are made in the database and legalized together.
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
foreach entry $slow_pins {
  lassign $entry pin iterm
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $buffer sram_pin_buffer_[incr index]]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_pin_$index]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
}
puts "sram input slew: $index pins buffered"
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_sram_inputs.rpt

# the wires now end on small buffer inputs
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
