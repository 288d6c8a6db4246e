# usage: openroad -no_init -exit -db DATABASE tests/macro_diodes.tcl
# every SRAM input pin and every cell input that an SRAM output drives has an
# antenna diode on its net within the reach of flow/macro_diodes.tcl;
# MACRO_DIODES_BAD=1 removes the diodes of the first SRAM input first, and
# MACRO_DIODES_ADD=1 adds the flow's diodes, unlegalized, to a placed database
source [file join [file dirname [info script]] .. flow macro_diodes.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { [info exists ::env(MACRO_DIODES_ADD)] } {
  set added [macro_diodes macro_diode]
  puts "macro diodes: [dict get $added input] added at SRAM inputs, [dict get $added load] at cells that SRAM outputs drive"
}

if { [info exists ::env(MACRO_DIODES_BAD)] } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net != "NULL" && ![$net isSpecial] } {
        foreach other [$net getITerms] {
          if { [[[$other getInst] getMaster] getType] == "CORE_ANTENNACELL" } {
            puts "macro diodes: bad input, [[$other getInst] getName] removed from [$net getName]"
            odb::dbInst_destroy [$other getInst]
          }
        }
        break
      }
    }
    break
  }
}

set missing [macro_diode_sites]
foreach site $missing {
  lassign $site net x y kind
  puts [format "macro diodes: no diode within %.0f um of the %s pin at (%.2f, %.2f) on %s" \
    $::macro_diode_reach [expr { $kind == "input" ? "SRAM input" : "cell input" }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [$net getName]]
}
puts [format "macro diodes: %d pins, %d without a diode, farthest diode %.1f um from its pin" \
  $::macro_diode_pins [llength $missing] $::macro_diode_farthest]
if { $::macro_diode_pins == 0 || [llength $missing] > 0 } {
  puts "macro diodes: 0 passed, 1 failed"
  exit 1
}
puts "macro diodes: 1 passed, 0 failed"
