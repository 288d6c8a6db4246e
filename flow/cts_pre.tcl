# The SRAM clock pins leave their net until the register trees are built.
# cts_post.tcl hangs them on a branch of their own from the same root, so that
# the tree builder neither balances them against the registers nor adds
# insertion delay for them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_pins {}
set ::sram_clock_roots {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "NULL" || ![get_property $pin is_clock] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    if { [$net getName] ni $::sram_clock_roots } {
      lappend ::sram_clock_roots [$net getName]
    }
    $iterm disconnect
  }
}

puts "sram clock: [llength $::sram_clock_pins] pins detached from $::sram_clock_roots"

# unbuffered inputs
# buffer_ports skipped inputs under case analysis and those that had no loads
# before scan stitching, and repair_design leaves held nets alone: tst_se
# reaches every scan flop from its port, and each tst_si drives its first flop.
# They get a port buffer here, and the case analysis is lifted while
# repair_design builds the trees behind them.
set held {}
foreach port [get_ports -filter "direction==input"] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set pin [sta::find_pin [get_full_name $port]]
  if { $net == "NULL" || [sta::is_clock_src $pin] } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 0 || ([llength $loads] == 1
       && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]) } {
    continue
  }
  set box [$bterm getBBox]
  set name [string trimright [regsub -all {[][]+} [get_full_name $port] _] _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${name}_buffer -net_name ${name}_buffered \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  puts "port buffer: [get_full_name $port], [llength $loads] loads"
  set value [sta::pin_case_logic_value $pin]
  if { $value in {0 1} } {
    dict set held $port $value
  }
}

if { [dict size $held] } {
  unset_case_analysis [dict keys $held]
}
estimate_parasitics -placement
repair_design_helper
dict for {port value} $held {
  set_case_analysis $value $port
}
