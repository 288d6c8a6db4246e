read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]
puts $out "source [file tail [file dirname $::env(PICTURE_ODB)]] [file tail $::env(PICTURE_ODB)]"

proc box { out kind box } {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline, blockages and macros; PICTURE_WINDOW (x0 y0 x1 y1 in um) crops
box $out die [$block getDieArea]
if {[info exists ::env(PICTURE_WINDOW)]} {
  set dbu [$block getDbUnitsPerMicron]
  puts $out "window [join [lmap value $::env(PICTURE_WINDOW) { expr {int($value * $dbu)} }]]"
}
box $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  box $out [expr {[$blockage isSoft] ? "soft" : "keepout"}] [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set bbox [$inst getBBox]
    set name [regsub {\.u_macro$} [$inst getName] {}]
    puts $out "macro [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $name [$inst getOrient]"
  } elseif {[$inst isPlaced] && [$master getType] != "CORE_SPACER" && ![string match *decap* [$master getName]]} {
    box $out cell [$inst getBBox]
  }
}

# pins, grouped by the name before the first underscore
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] { box $out pin_[lindex [split [$bterm getName] _] 0] $shape }
  }
}

# signal routing
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} continue
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} { box $out wire_[[$shape getTechLayer] getName] $shape }
    }
  }
}

# cells named in PICTURE_MARK (an ECO's), and the wires of their nets
if {[info exists ::env(PICTURE_MARK)]} {
  set marked {}
  set in [open $::env(PICTURE_MARK)]
  foreach name [split [read $in] "\n"] {
    if {$name != ""} { dict set marked $name 1 }
  }
  close $in
  set marked_nets {}
  foreach inst [$block getInsts] {
    if {![dict exists $marked [$inst getName]]} continue
    box $out mark [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set marked_nets $net 1 }
    }
  }
  foreach net [dict keys $marked_nets] {
    if {[$net getWire] == "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {![$shape isVia]} { box $out markwire $shape }
      }
    }
  }
}

# top power straps only
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] == "TopMetal1"} { box $out strap_$name $shape }
    }
  }
}

# global-route usage and capacity per gcell and layer
set grid [$block getGCellGrid]
if {[info exists ::env(PICTURE_GCELLS)] && $grid != "NULL"} {
  set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
  set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set capacity [expr {int([$grid getCapacity $layer $i $j])}]
        if {$capacity == 0} continue
        puts $out "gcell [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1] [$layer getName] [expr {int([$grid getUsage $layer $i $j])}] $capacity"
      }
    }
  }
}
close $out
