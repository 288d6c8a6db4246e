# Every SRAM input pin, and every cell input that an SRAM output drives, gets
# an antenna diode beside it. The SRAM's own wiring takes up to 70 of the
# cumulative ratio of 200 behind an input, which check_antennas does not see,
# and an SRAM output joins its drain only at the pin on Metal2. A pin counts
# as protected where a diode on its net stands within macro_diode_reach. The
# rows along an SRAM's pin edge are full, so the legalizer takes the diodes of
# the pin clusters up to 60 um out.
set ::macro_diode_reach 60.0

proc macro_diode_near { net x y } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest inf
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] != "CORE_ANTENNACELL" } {
      continue
    }
    set box [$inst getBBox]
    set dx [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $x) / $dbu }]
    set dy [expr { abs(([$box yMin] + [$box yMax]) / 2.0 - $y) / $dbu }]
    set nearest [expr { min($nearest, $dx + $dy) }]
  }
  if { $nearest > $::macro_diode_reach } {
    return 0
  }
  set ::macro_diode_farthest [expr { max($::macro_diode_farthest, $nearest) }]
  return 1
}

# pins without a diode near them; for an SRAM pin, the diode starts 3 um
# outside the macro edge that carries it, and the legalizer moves it on
proc macro_diode_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites {}
  set ::macro_diode_pins 0
  set ::macro_diode_farthest 0.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        incr ::macro_diode_pins
        set box [$iterm getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { [macro_diode_near $net $x $y] } {
          continue
        }
        if { abs([$box yMin] - [$macro_box yMin]) < abs([$box yMax] - [$macro_box yMax]) } {
          set y [expr { [$macro_box yMin] - 3 * $dbu }]
        } else {
          set y [expr { [$macro_box yMax] + 3 * $dbu }]
        }
        lappend sites [list $net $x $y input]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          set load_master [$load_inst getMaster]
          if { [$load_master isBlock] || [$load_master getType] == "CORE_ANTENNACELL" || ![$load isInputSignal] } {
            continue
          }
          incr ::macro_diode_pins
          set box [$load getBBox]
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          if { ![macro_diode_near $net $x $y] } {
            lappend sites [list $net $x $y load]
          }
        }
      }
    }
  }
  return $sites
}

# diodes for the pins without one, placed but not yet legal
proc macro_diodes { prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  set added [dict create input 0 load 0]
  foreach site [macro_diode_sites] {
    lassign $site net x y kind
    while { [$block findInst ${prefix}_$index] != "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict incr added $kind
  }
  return $added
}
