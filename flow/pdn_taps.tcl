# Supply enters at five TopMetal1 taps a rail, three on the north edge and two
# on the south edge. Along each of those edges VDD runs in an outer TopMetal1
# bus and VSS in an inner one. VDD stripes and the VSS taps pass the other
# rail's bus on Metal5 bridges.
#
# Depths from the die edge (um): taps 0-6, VDD bus 8-19, VSS bus 21-32, VDD
# stripes end at 34 on a landing as wide as the bridge, bridges 10-41, core at
# 41.58.
# Drop at 58 mA a rail: buses of 11 um (0.0019 ohm/um) with taps about 600 um
# apart, I/2 * R/2 = 1.7 mV; a 36 um tap bridge (0.06 ohm) at 20 mA, 1.3 mV;
# a stripe bridge (8 um, 0.3 ohm) at 1.2 mA, 0.4 mV.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set top_via [$tech findLayer TopVia1]
set top_metal [$tech findLayer TopMetal1]
set via_rule [$tech findViaGenerateRule viagen56]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [$die yMax]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "TopMetal1" } {
    set keepout [$obstruction getBBox]
  }
}

proc um { value } {
  return [expr { round($value * 1000) }]
}

# y range at a depth from the north or south die edge
proc depth { edge near far } {
  upvar 1 die_height die_height
  if { $edge == "south" } {
    return [list [um $near] [um $far]]
  }
  return [list [expr { $die_height - [um $far] }] [expr { $die_height - [um $near] }]]
}

# TopVia1 array filling the overlap of two shapes
proc via_array { swire x0 y0 x1 y1 } {
  upvar 1 block block via_rule via_rule metal5 metal5 top_via top_via top_metal top_metal
  set cut 420
  set pitch 840
  set enclosure 610
  set columns [expr { ($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1 }]
  set rows [expr { ($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1 }]
  set name "tap_via_${columns}x${rows}"
  set via [$block findVia $name]
  if { $via == "NULL" } {
    set params [odb::dbViaParams]
    $params setBottomLayer $metal5
    $params setCutLayer $top_via
    $params setTopLayer $top_metal
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr { $pitch - $cut }]
    $params setYCutSpacing [expr { $pitch - $cut }]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule $via_rule
    $via setViaParams $params
  }
  set x [expr { ($x0 + $x1) / 10 * 5 }]
  set y [expr { ($y0 + $y1) / 10 * 5 }]
  odb::dbSBox_create $swire $via $x $y STRIPE
}

proc supply_pin { net x0 y0 x1 y1 } {
  upvar 1 block block top_metal top_metal
  set bterm [$block findBTerm [$net getName]]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_wire [odb::dbSWire_create $vdd ROUTED]
set vss_wire [odb::dbSWire_create $vss ROUTED]

# TopMetal1 stripes that reach each edge, the keep-out's stripes only southwards
foreach net {VDD VSS} {
  set stripes($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $top_metal && [$box getDY] > [$box getDX] } {
        lappend stripes($net) $box
      }
    }
  }
}

set bus_west [$core xMin]
foreach edge {north south} {
  if { $edge == "north" } {
    set bus_east [expr { [$keepout xMin] - [um 5] }]
    set tap_fractions {0.1667 0.5 0.8333}
  } else {
    set bus_east [$core xMax]
    set tap_fractions {0.25 0.75}
  }

  # buses
  lassign [depth $edge 8 19] y0 y1
  odb::dbSBox_create $vdd_wire $top_metal $bus_west $y0 $bus_east $y1 STRIPE
  set vdd_bus [list $y0 $y1]
  lassign [depth $edge 21 32] y0 y1
  odb::dbSBox_create $vss_wire $top_metal $bus_west $y0 $bus_east $y1 STRIPE
  set vss_bus [list $y0 $y1]

  # stripes joined to the buses
  set vss_stripes {}
  foreach net {VDD VSS} {
    foreach box $stripes($net) {
      if { [$box xMax] > $bus_east } {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      if { $edge == "north" } {
        set reach [expr { ($die_height - [$box yMax]) / 1000.0 }]
      } else {
        set reach [expr { [$box yMin] / 1000.0 }]
      }
      if { $net == "VSS" } {
        lassign [depth $edge 21 $reach] y0 y1
        odb::dbSBox_create $vss_wire $top_metal $x0 $y0 $x1 $y1 STRIPE
        lappend vss_stripes [expr { ($x0 + $x1) / 2 }]
        continue
      }
      lassign [depth $edge 34 $reach] y0 y1
      odb::dbSBox_create $vdd_wire $top_metal $x0 $y0 $x1 $y1 STRIPE
      lassign [depth $edge 10 41] y0 y1
      set bridge_x0 [expr { $x0 - [um 2.5] }]
      set bridge_x1 [expr { $x1 + [um 2.5] }]
      odb::dbSBox_create $vdd_wire $metal5 $bridge_x0 $y0 $bridge_x1 $y1 STRIPE
      lassign $vdd_bus bus_y0 bus_y1
      via_array $vdd_wire $bridge_x0 [expr { max($y0, $bus_y0) }] $bridge_x1 [expr { min($y1, $bus_y1) }]
      lassign [depth $edge 34 41] y0 y1
      odb::dbSBox_create $vdd_wire $top_metal $bridge_x0 $y0 $bridge_x1 $y1 STRIPE
      via_array $vdd_wire $bridge_x0 $y0 $bridge_x1 $y1
    }
  }

  # taps: VSS on a VSS stripe, bridged under the VDD bus between the VDD
  # bridges 25 um either side, and VDD 50 um west
  set bus_length [expr { $bus_east - $bus_west }]
  foreach fraction $tap_fractions {
    set target [expr { $bus_west + $fraction * $bus_length }]
    set best {}
    foreach x $vss_stripes {
      if { $best == {} || abs($x - $target) < abs($best - $target) } {
        set best $x
      }
    }
    set x0 [expr { $best - [um 18] }]
    set x1 [expr { $best + [um 18] }]
    lassign [depth $edge 0 6] y0 y1
    odb::dbSBox_create $vss_wire $top_metal $x0 $y0 $x1 $y1 STRIPE
    supply_pin $vss $x0 $y0 $x1 $y1
    lassign [depth $edge 1 30] y0 y1
    odb::dbSBox_create $vss_wire $metal5 $x0 $y0 $x1 $y1 STRIPE
    lassign [depth $edge 1 6] y0 y1
    via_array $vss_wire $x0 $y0 $x1 $y1
    lassign [depth $edge 21 30] y0 y1
    via_array $vss_wire $x0 $y0 $x1 $y1

    set x0 [expr { $x0 - [um 50] }]
    set x1 [expr { $x1 - [um 50] }]
    lassign [depth $edge 0 19] y0 y1
    odb::dbSBox_create $vdd_wire $top_metal $x0 $y0 $x1 $y1 STRIPE
    lassign [depth $edge 0 6] y0 y1
    supply_pin $vdd $x0 $y0 $x1 $y1
  }
}
