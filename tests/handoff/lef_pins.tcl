# usage: CHECK_ODB=<odb> CHECK_LEF=<lef> openroad -no_init -exit tests/handoff/lef_pins.tcl
set failures 0
set checks 0

proc check { condition message } {
  global failures checks
  incr checks
  if { ![uplevel 1 [list expr $condition]] } {
    incr failures
    if { $failures <= 20 } {
      puts "FAIL: $message"
    }
  }
}

proc um { value } {
  return [format %.3f [expr { $value / 1000.0 }]]
}

if { [catch {
  read_db $::env(CHECK_ODB)
  read_lef -library $::env(CHECK_LEF)
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster adm]
  check { $master != "NULL" } "no macro adm in $::env(CHECK_LEF)"

  # outline
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  check { [$master getWidth] == $width && [$master getHeight] == $height } \
    "abstract is [um [$master getWidth]] x [um [$master getHeight]] um, die [um $width] x [um $height] um"
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "TopMetal1" } {
      set keepout_x0 [$box xMin]
      set keepout_y0 [$box yMin]
    }
  }
  check { abs($width - $keepout_x0 - $width / 4) <= 480 && abs($height - $keepout_y0 - $height / 3) <= 3780 } \
    "keep-out from ([um $keepout_x0] [um $keepout_y0]) is not a quarter of the width by a third of the height"

  # obstructions: none over the keep-out, the rest of every layer covered
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0.0
    foreach box [$master getObstructions] {
      if { [[$box getTechLayer] getName] != $layer } {
        continue
      }
      check { [$box xMax] <= $keepout_x0 || [$box yMax] <= $keepout_y0 } \
        "$layer obstruction ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]]) over the keep-out"
      set covered [expr { $covered + double([$box getDX]) * [$box getDY] }]
    }
    set free [expr { double($width) * $height - double($width - $keepout_x0) * ($height - $keepout_y0) }]
    check { $covered >= 0.999 * $free } [format "%s obstructions cover %.2f%% of the block less the keep-out" \
      $layer [expr { 100.0 * $covered / $free }]]
  }

  # signal pins: the floorplan's edges and layers, and the database's shapes
  proc sram_box { name } {
    upvar 1 block block
    set box [[$block findInst u_$name.u_macro] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [sram_box drop1] - - gap_x0 -
  lassign [sram_box lul0] gap_x1 - - -
  set plan {
    clk_* north Metal2
    rst_* north Metal2
    tst_* north Metal2
    up_* west Metal3
    dn_* east Metal3
    loc_* south Metal2
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    check { $mterm != "NULL" } "pin $name of the database is not in the abstract"
    if { $mterm == "NULL" || [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    incr signals
    set edge {}
    foreach {pattern planned_edge planned_layer} $plan {
      if { [string match $pattern $name] } {
        set edge $planned_edge
        set layer $planned_layer
      }
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    check { $edge != {} && [llength [$mterm getMPins]] == 1 && [llength $shapes] == 1 } \
      "pin $name has no planned edge or is not one shape"
    if { $edge == {} || [llength $shapes] != 1 } {
      continue
    }
    set box [lindex $shapes 0]
    set placed [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    check { [$box xMin] == [$placed xMin] && [$box yMin] == [$placed yMin] && [$box xMax] == [$placed xMax]
            && [$box yMax] == [$placed yMax] } "pin $name lies elsewhere in the abstract than in the database"
    check { [[$box getTechLayer] getName] == $layer } "pin $name on [[$box getTechLayer] getName], planned $layer"
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    switch $edge {
      north { set on_edge [expr { [$box yMax] == $height && $x < $keepout_x0 }] }
      south { set on_edge [expr { [$box yMin] == 0 && $x > $gap_x0 && $x < $gap_x1 }] }
      west { set on_edge [expr { [$box xMin] == 0 }] }
      east { set on_edge [expr { [$box xMax] == $width && $y < $keepout_y0 }] }
    }
    check { $on_edge } "pin $name at ([um [$box xMin]] [um [$box yMin]]) is not on its stretch of the $edge edge"
  }
  check { $signals == [llength [$master getMTerms]] - 2 } \
    "the abstract has [llength [$master getMTerms]] pins, the database $signals signal pins and two supplies"

  # supplies: five TopMetal1 taps a rail, three north west of the keep-out and two south
  foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    check { $mterm != "NULL" } "no $net pin"
    if { $mterm == "NULL" } {
      continue
    }
    check { [$mterm getSigType] == $use } "$net is [$mterm getSigType], not $use"
    set north 0
    set south 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        check { [[$box getTechLayer] getName] == "TopMetal1" } "$net tap on [[$box getTechLayer] getName]"
        if { [$box yMax] == $height && [$box xMax] < $keepout_x0 } {
          incr north
        } elseif { [$box yMin] == 0 } {
          incr south
        } else {
          check 0 "$net tap at ([um [$box xMin]] [um [$box yMin]]) is on neither supply edge"
        }
      }
    }
    check { $north == 3 && $south == 2 } "$net has $north taps north and $south south, planned 3 and 2"
  }
} message] } {
  puts "FAIL: the abstract check stopped: $message"
  exit 1
}

if { $failures } {
  puts "abstract: $failures of $checks checks failed"
  exit 1
}
puts "abstract: all $checks checks passed"
