# shared by eco/slip_patch.tcl and eco/slip_route.tcl
# Wires of other nets that cross a new cell on Metal1 or Metal2, or through
# Via1 or Via2, block its pins, and a net that keeps its wires is not moved by
# the router, so those nets are routed again too. One pin of each is connected
# anew, which makes global routing give it new guides.
proc crosses_box { shape boxes } {
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for { set column [expr { $x0 / 10000 }] } { $column <= $x1 / 10000 } { incr column } {
    if { ![dict exists $boxes $column] } {
      continue
    }
    foreach box [dict get $boxes $column] {
      lassign $box bx0 by0 bx1 by1
      if { $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 } {
        return 1
      }
    }
  }
  return 0
}

proc make_way { insts skip } {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [expr { [$box xMin] - 200 }] [expr { [$box yMin] - 200 }] \
      [expr { [$box xMax] + 200 }] [expr { [$box yMax] + 200 }]]
  }
  return [clear_boxes $boxes {Metal1 Metal2} $skip]
}

# nets with a wire or via (by its bottom layer) on one of the layers inside
# one of the boxes (dbu) lose their wires and get new guides
proc clear_boxes { box_list layers skip } {
  set boxes {}
  foreach box $box_list {
    lassign $box x0 y0 x1 y1
    for { set column [expr { $x0 / 10000 }] } { $column <= $x1 / 10000 } { incr column } {
      dict lappend boxes $column $box
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [dict exists $skip $net] || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    set hit 0
    $paths begin [$net getWire]
    while { !$hit && [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if { $layer in $layers && [crosses_box $shape $boxes] } {
          set hit 1
          break
        }
      }
    }
    if { $hit } {
      odb::dbWire_destroy [$net getWire]
      set iterm [lindex [$net getITerms] 0]
      if { $iterm != "" } {
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
  }
  return $count
}


# every placed cell LOCKED while diodes are legalized, so that only the new
# diodes move; the returned dictionary restores the old states
proc lock_placed { } {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isPlaced] && [$inst getPlacementStatus] != "LOCKED" && [$inst getPlacementStatus] != "FIRM" } {
      dict set states $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $states
}

proc restore_placed { states } {
  dict for {inst status} $states {
    $inst setPlacementStatus $status
  }
}

# Cells are told apart by name: a removed filler's handle can come back as a
# new cell's.
proc inst_names { } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc new_insts { names } {
  return [lmap inst [[ord::get_db_block] getInsts] { if { [dict exists $names [$inst getName]] } { continue } else { set inst } }]
}

# the nets of new cells (diodes) are routed again in full; call it between
# global_route -start_incremental and -end_incremental
proc reroute_nets_of { insts } {
  set count 0
  set seen {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      $iterm disconnect
      $iterm connect $net
      incr count
    }
  }
  return $count
}

# a pin by the name a report gives it (instance/pin, with or without the
# escapes of the database's names), or NULL
proc find_iterm { pin } {
  set block [ord::get_db_block]
  set cut [string last "/" $pin]
  set name [string range $pin 0 [expr { $cut - 1 }]]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {"\\" ""} $name]]
  }
  if { $inst == "NULL" } {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
}

# detailed_route on a routed database can stop with DRT-1231 (a pin without an
# access point) on nets that kept their wires; those nets lose their wires,
# keep their guides, and the route starts again. Returns the number of nets.
proc detailed_route_eco { log args } {
  set block [ord::get_db_block]
  set cleared 0
  for { set attempt 0 } { $attempt < 5 } { incr attempt } {
    if { ![catch { tee -file $log [list detailed_route {*}$args] } err] } {
      return $cleared
    }
    if { ![string match "*DRT-1231*" $err] } {
      error $err
    }
    set in [open $log]
    set text [read $in]
    close $in
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set iterm [find_iterm $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 918 "eco: $pin of DRT-1231 is not in the database"
      }
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        dict set nets $net 1
      }
    }
    if { [dict size $nets] == 0 } {
      utl::error FLW 919 "eco: DRT-1231 on pins whose nets have no wires"
    }
    foreach net [dict keys $nets] {
      puts "eco: [$net getName] loses its wires (a pin without an access point)"
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::error FLW 920 "eco: DRT-1231 after five attempts"
}

# one antenna round on a routed database: diodes where the routes break the
# rule, the diodes alone legalized, their nets and the nets that cross them
# routed again (detailed routing follows). Returns the number of nets.
proc diode_round { fill_cells } {
  remove_fillers
  set present [inst_names]
  set states [lock_placed]
  repair_antennas
  restore_placed $states
  set diodes [new_insts $present]
  global_route -start_incremental
  set diode_nets [reroute_nets_of $diodes]
  set crossing [make_way $diodes {}]
  puts "eco: [llength $diodes] diodes on $diode_nets nets, $crossing nets that cross them routed again"
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  return [expr { $diode_nets + $crossing }]
}

# What the router leaves (its -output_drc report): the nets named at each
# marker, and every net with wires within 2 um of it on any routing layer,
# lose their wires and get new guides, so that the next route starts there
# afresh. Returns the number of nets, 0 when the report names no marker.
proc clear_markers { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set in [open $report]
  set text [read $in]
  close $in
  set boxes {}
  foreach {line x0 y0 x1 y1} [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text] {
    lappend boxes [list [expr { int(($x0 - 2) * $dbu) }] [expr { int(($y0 - 2) * $dbu) }] \
      [expr { int(($x1 + 2) * $dbu) }] [expr { int(($y1 + 2) * $dbu) }]]
  }
  if { [llength $boxes] == 0 } {
    return 0
  }
  set named 0
  foreach {line names} [regexp -all -inline -line {srcs: (.*)$} $text] {
    foreach source [split [string trim $names] " "] {
      if { ![string match "net:*" $source] } {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        if { $iterm != "" } {
          $iterm disconnect
          $iterm connect $net
        }
        incr named
      }
    }
  }
  set near [clear_boxes $boxes {Metal1 Metal2 Metal3 Metal4 Metal5} {}]
  puts "eco: [llength $boxes] router markers, $named nets named at them and $near nets near them routed again"
  return [expr { $named + $near }]
}
