# the cell that drives a pin's clock, through buffers and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

set block [ord::get_db_block]

# Flops whose clock does not come from a clock mux (the shift-clock divider and
# the rest of the clk_tst domain) stay plain: they make the shift clocks.
set kept {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || ![string match sg13g2_dfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source $clock]
  if { $source == "NULL" || ![regexp {(^|\.)u_cmux_(core|up|dn)[0-3]\.u_cell$} [$source getName]] } {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# scan_replace makes new instances, and the timer drops the old ones from every
# exception (and writes some back as an empty -from). Read the constraints again by name.
set constraints [file join $::env(RESULTS_DIR) scan_replace.sdc]
write_sdc -no_timestamp $constraints
scan_replace
sta::clear_sta
read_sdc $constraints

foreach inst $kept {
  $inst setDoNotTouch 0
  puts "scan: [$inst getName] kept as [[$inst getMaster] getName]"
}
