# usage: CHECK_ODB=placed.odb openroad -no_init -exit tests/check_floorplan.tcl
# The limit for utilization can be changed with CHECK_UTILIZATION_MAX (percent).

set failures 0
set checks 0

proc check { condition message } {
  global failures checks
  incr checks
  if { ![uplevel 1 [list expr $condition]] } {
    incr failures
    puts "FAIL: $message"
  }
}

proc finish { } {
  global failures checks
  if { $failures > 0 } {
    puts "check_floorplan: $failures of $checks checks failed"
    exit 1
  }
  puts "check_floorplan: all $checks checks passed"
  exit 0
}

proc um { value } {
  return [expr { $value / 1000.0 }]
}

proc box_text { box } {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# true when two boxes share area, not only an edge
proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

# a check that cannot run fails
if { [catch {
  if { ![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)] } {
    puts "FAIL: no database to check (CHECK_ODB)"
    exit 1
  }
  if { [catch { read_db $::env(CHECK_ODB) } message] } {
    puts "FAIL: cannot read $::env(CHECK_ODB): $message"
    exit 1
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_x1 [$die xMax]
  set die_y1 [$die yMax]
  set site 480
  set row 3780

  # die shape
  set aspect [expr { double([$die dx]) / [$die dy] }]
  check { abs($aspect - 1.4) < 0.02 } [format "die aspect %.3f, planned 1.4" $aspect]

  # planned keep-out: a quarter of the width by a third of the height, north-east
  set keepout_x0 [expr { $die_x1 - $die_x1 / 4 }]
  set keepout_y0 [expr { $die_y1 - $die_y1 / 3 }]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && abs([$box xMin] - $keepout_x0) <= $site && abs([$box yMin] - $keepout_y0) <= $row
         && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1 } {
      set blocked 1
      set keepout_x0 [$box xMin]
      set keepout_y0 [$box yMin]
    }
  }
  check { $blocked } "no hard placement blockage over the keep-out"
  puts [format "keep-out: (%.2f %.2f) to the north-east corner (%.2f %.2f)" \
    [um $keepout_x0] [um $keepout_y0] [um $die_x1] [um $die_y1]]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] == $layer && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
           && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1 } {
        set covered 1
      }
    }
    check { $covered } "no routing obstruction on $layer over the keep-out"
  }

  # nothing inside the keep-out
  foreach inst [$block getInsts] {
    if { [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $die_x1 $die_y1] } {
      check 0 "instance [$inst getName] in the keep-out"
    }
  }
  foreach row_object [$block getRows] {
    if { [overlaps [$row_object getBBox] $keepout_x0 $keepout_y0 $die_x1 $die_y1] } {
      check 0 "row [$row_object getName] in the keep-out"
    }
  }
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [overlaps $box $keepout_x0 $keepout_y0 $die_x1 $die_y1] } {
          incr straps
          if { $straps <= 5 } {
            check 0 "[$net getName] strap [box_text $box] in the keep-out"
          }
        }
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      set box [$wire getBBox]
      if { $box != "NULL" && [overlaps $box $keepout_x0 $keepout_y0 $die_x1 $die_y1] } {
        check 0 "net [$net getName] routed through the keep-out"
      }
    }
  }
  check { $straps == 0 } "$straps supply shapes in the keep-out"

  # srams
  set sram_area 0.0
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend srams $inst
      set sram_area [expr { $sram_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
    }
  }
  check { [llength $srams] == 14 } "[llength $srams] srams, planned 14"
  foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    check { [$inst getOrient] in {R0 MX} } "$name is [$inst getOrient], only R0 and MX are allowed"
    check { [$inst isFixed] } "$name is not fixed"
    check { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
            && [$box yMax] <= [$core yMax] } "$name [box_text $box] leaves the core"
    check { ![overlaps $box $keepout_x0 $keepout_y0 $die_x1 $die_y1] } "$name in the keep-out"
  }
  foreach first $srams {
    foreach second $srams {
      if { [string compare [$first getName] [$second getName]] >= 0 } {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr { max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) }]
      set gap_y [expr { max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) }]
      check { max($gap_x, $gap_y) >= 80000 } \
        [format "%s and %s are %.2f um apart, at least 80 needed" [$first getName] [$second getName] [um [expr { max($gap_x, $gap_y) }]]]
    }
  }

  # utilization over the core less the keep-out
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match sg13g2_fill_* [$master getName]] } {
      set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set keepout_area [expr { [um [expr { [$core xMax] - max($keepout_x0, [$core xMin]) }]]
    * [um [expr { [$core yMax] - max($keepout_y0, [$core yMin]) }]] }]
  set utilization [expr { 100.0 * ($cell_area + $sram_area) / ($core_area - $keepout_area) }]
  puts [format "die %.2f x %.2f um, core %.0f um2, keep-out %.0f um2 of it" [um [$die dx]] [um [$die dy]] $core_area $keepout_area]
  puts [format "cells %.0f um2, srams %.0f um2, utilization %.1f%%" $cell_area $sram_area $utilization]
  set limit 60.0
  if { [info exists ::env(CHECK_UTILIZATION_MAX)] } {
    set limit $::env(CHECK_UTILIZATION_MAX)
  }
  check { $utilization <= $limit } [format "utilization %.1f%% over the limit of %.1f%%" $utilization $limit]

  # signal pins by name: edge, layer and span
  proc sram_box { name } {
    upvar 1 block block
    set inst [$block findInst u_$name.u_macro]
    if { $inst == "NULL" } {
      return {0 0 0 0}
    }
    set box [$inst getBBox]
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
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set edge {}
    foreach {pattern planned_edge planned_layer} $plan {
      if { [string match $pattern $name] } {
        set edge $planned_edge
        set layer $planned_layer
      }
    }
    check { $edge != {} } "pin $name has no planned edge"
    check { [llength $pins] == 1 } "pin $name has [llength $pins] shapes"
    if { $edge == {} || [llength $pins] != 1 } {
      continue
    }
    set pin [lindex $pins 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    check { [$pin getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER} } "pin $name is not placed"
    check { [[$box getTechLayer] getName] == $layer } "pin $name on [[$box getTechLayer] getName], planned $layer"
    switch $edge {
      north { set on_edge [expr { [$box yMax] == $die_y1 && $x < $keepout_x0 }] }
      south { set on_edge [expr { [$box yMin] == 0 && $x > $gap_x0 && $x < $gap_x1 }] }
      west { set on_edge [expr { [$box xMin] == 0 }] }
      east { set on_edge [expr { [$box xMax] == $die_x1 && $y < $keepout_y0 }] }
    }
    check { $on_edge } "pin $name at [box_text $box] is not on its stretch of the $edge edge"
  }

  # supply taps: TopMetal1 at the die edge, three north of the core west of the keep-out, two south
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    check { $bterm != "NULL" } "no $net pin"
    if { $bterm == "NULL" } {
      continue
    }
    set north 0
    set south 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        check { $layer == "TopMetal1" } "$net tap on $layer"
        if { [$box yMax] == $die_y1 && [$box xMax] < $keepout_x0 } {
          incr north
        } elseif { [$box yMin] == 0 } {
          incr south
        } else {
          check 0 "$net tap [box_text $box] is neither on the north edge west of the keep-out nor on the south edge"
        }
      }
    }
    check { $north == 3 && $south == 2 } "$net has $north taps north and $south south, planned 3 and 2"
  }

  # routing layers
  set max_layer [$block getMaxRoutingLayer]
  set min_layer [$block getMinRoutingLayer]
  check { [[$tech findRoutingLayer $max_layer] getName] == "Metal5" } \
    "top routing layer [[$tech findRoutingLayer $max_layer] getName], planned Metal5"
  check { [[$tech findRoutingLayer $min_layer] getName] == "Metal2" } \
    "bottom routing layer [[$tech findRoutingLayer $min_layer] getName], planned Metal2"
} message] } {
  puts "FAIL: check_floorplan stopped: $message"
  exit 1
}

finish
