# Antenna margin at the gates, for the ECO stage's routed database.
# The kit's antenna rule read as tests/antenna_strict/run.sh reads it (a
# diffusion counts at a metal level only once the metal up to that level joins
# it) gives about 1% more than check_antennas' cumulative ratio at a level
# where check_antennas sees no diffusion: on run c9, 201.1 against 198.6 at
# the SCD input of u_lul0.dout[19] (Metal4), 200.4 against 198.2 at the A1
# input of u_clk_rst.u_cmux_up1 (Metal3). check_antennas passes a gate up to
# 200, and repair_antennas -ratio_margin leaves a detailed route unchanged, so
# a gate whose ratio at such a level is over antenna_margin_ratio gets a diode
# beside it here, with every other cell locked; the diodes' nets and the nets
# that cross them are routed again.
# Needs eco/make_way.tcl (find_iterm, lock_placed, new_insts, reroute_nets_of,
# make_way, detailed_route_eco).
set ::antenna_margin_ratio 180.0
# A net shorter than this (half-perimeter of its pins, um) is not checked: on
# run c9 no gate of a net under 80 um came over a ratio of 100.
set ::antenna_margin_span 60.0

proc antenna_margin_span { net } {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr { min($x0, [$box xMin]) }]
        set y0 [expr { min($y0, [$box yMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
        set y1 [expr { max($y1, [$box yMax]) }]
      }
    }
  }
  if { $x0 == inf } {
    return 0.0
  }
  return [expr { ($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# gate pins over the margin: {iterm ratio layer} each, on every net or, with
# a dictionary of nets, on those; an unparsed report of check_antennas stops
# the stage
proc antenna_margin_pins { {only {}} } {
  set block [ord::get_db_block]
  set pins {}
  set ::antenna_margin_checked 0
  # check_antennas' two summary lines stop after 1,000 nets; each net's report
  # stays and is read below
  suppress_message ANT 1
  suppress_message ANT 2
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"
         || ([dict size $only] > 0 && ![dict exists $only [$net getName]])
         || [antenna_margin_span $net] < $::antenna_margin_span } {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr gates
      }
    }
    if { $gates == 0 } {
      continue
    }
    incr ::antenna_margin_checked
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    set pin ""
    set layer ""
    set ratio ""
    set worst {}
    set nets_seen 0
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if { $line == "" || [regexp {^(Partial area ratio:|Required ratio:\s+[0-9.]+ \((Gate|Side|Cumulative side) area\))} $line] } {
      } elseif { [regexp {^Net:} $line] } {
        incr nets_seen
      } elseif { [regexp {^Pin:\s+(\S+)} $line -> pin] } {
      } elseif { [regexp {^Layer:\s+(\S+)} $line -> layer] } {
        set ratio ""
      } elseif { [regexp {^Cumulative area ratio:\s+([0-9.]+)} $line -> ratio] } {
      } elseif { [regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required] } {
        if { $ratio == "" } {
          utl::error FLW 940 "antenna margin: no cumulative ratio before line '$line' of net [$net getName]"
        }
        # a required ratio of 200 is the rule without a diffusion
        if { [string match "Metal*" $layer] && $required == 200.0 && $ratio > $::antenna_margin_ratio
             && (![dict exists $worst $pin] || $ratio > [lindex [dict get $worst $pin] 0]) } {
          dict set worst $pin [list $ratio $layer]
        }
        set ratio ""
      } else {
        utl::error FLW 941 "antenna margin: line '$line' of net [$net getName] not parsed"
      }
    }
    if { $nets_seen != 1 } {
      utl::error FLW 943 "antenna margin: check_antennas gave $nets_seen reports for net [$net getName]"
    }
    dict for {name value} $worst {
      set iterm [find_iterm $name]
      if { $iterm == "NULL" } {
        utl::error FLW 942 "antenna margin: $name is not in the database"
      }
      lappend pins [list $iterm {*}$value]
    }
  }
  unsuppress_message ANT 1
  unsuppress_message ANT 2
  return $pins
}

# one round on every net, or on the nets of the dictionary only: a diode
# beside each gate over the margin; returns the number of gates given a
# diode, the nets routed again (the diodes' nets and the nets that cross
# them) and the number of gates found
proc antenna_margin_round { fill_cells log route_args only } {
  set block [ord::get_db_block]
  set pins [antenna_margin_pins $only]
  puts "eco: antenna margin: [llength $pins] gates over $::antenna_margin_ratio without a diffusion, of $::antenna_margin_checked nets checked"
  # a gate that a diode of an earlier round did not bring under the margin
  # gets no second one
  set found [llength $pins]
  set pins [lmap pin $pins {
    set iterm [lindex $pin 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $::antenna_margin_tried $name] } {
      puts [format "eco: antenna margin: %s still %.2f at %s after its diode" $name {*}[lrange $pin 1 2]]
      continue
    }
    dict set ::antenna_margin_tried $name 1
    set pin
  }]
  if { [llength $pins] == 0 } {
    return [list 0 {} $found]
  }
  remove_fillers
  set present [inst_names]
  set states [lock_placed]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  foreach pin $pins {
    lassign $pin iterm ratio layer
    while { [$block findInst eco_antenna_margin_$index] != "NULL" } {
      incr index
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master eco_antenna_margin_$index]
    $diode setLocation [expr { ([$box xMin] + [$box xMax] - [$master getWidth]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax] - [$master getHeight]) / 2 }]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    puts [format "eco: antenna margin: %s/%s on %s, %.2f at %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $ratio $layer]
  }
  detailed_placement
  restore_placed $states
  set diodes [new_insts $present]
  global_route -start_incremental
  set diode_nets [reroute_nets_of $diodes]
  set crossing [make_way $diodes {}]
  set rerouted {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" } {
      dict set rerouted [$net getName] 1
    }
  }
  puts "eco: antenna margin: [llength $diodes] diodes on $diode_nets nets, $crossing nets that cross them routed again"
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  detailed_route_eco $log {*}$route_args
  return [list [llength $pins] $rerouted $found]
}
set ::antenna_margin_tried {}

# Rounds until a check of every net finds no new gate over the margin: after
# a round only the nets that it routed again are checked, and once those
# pass, every net again, since the router may also have moved others. Returns
# the number of gates left over the margin.
proc antenna_margin_repair { fill_cells log route_args } {
  set only {}
  for { set round 0 } { $round < 8 } { incr round } {
    lassign [antenna_margin_round $fill_cells $log $route_args $only] repaired rerouted found
    if { $repaired == 0 && [dict size $only] == 0 } {
      return $found
    }
    set only $rerouted
  }
  set left [llength [antenna_margin_pins]]
  puts "eco: antenna margin: $left gates over $::antenna_margin_ratio after $round rounds"
  return $left
}
