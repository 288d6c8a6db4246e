# functional patch of the FIFO slip flags on the routed database of release 1.0
# usage: SLIP_IN=<odb> SLIP_PATCH=<tcl from eco/cones.py> SLIP_CHAINS=<scan_chains.json>
#        SLIP_OUT=<odb> SLIP_RESULTS=<folder> openroad -exit -threads N eco/slip_patch.tcl
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(SLIP_RESULTS)

read_db $::env(SLIP_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(SLIP_PATCH)

# the start, so that only what changes is placed and routed again
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project_dir/flow/fastroute.tcl
remove_fillers
global_route -start_incremental
puts "slip: incremental routing started"
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set status_before {}
foreach inst [$block getInsts] {
  dict set status_before $inst [$inst getPlacementStatus]
}

proc odb_name { name } {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_chain_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 916 "slip: chain member $name is not in the database"
  }
  return $inst
}

proc find_inst { name } {
  set inst [$::block findInst [odb_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 910 "slip: $name is not in the database"
  }
  return $inst
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

proc is_buffer { inst } {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

# the nets that carry one signal through the buffers that the flow added
proc tree_nets { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] } {
        set out [[$inst findITerm X] getNet]
        if { $out != "NULL" && $out ni $nets } {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc load_count { net } {
  return [llength [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_leaf { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_buffer [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

# input ports reach the logic through their port buffer: where a port's net
# has one load and it is a buffer, the new cells take the buffer's output
# (sign-off of run slip8 found rst_tst_n meeting a new gate with no buffer
# between). The answer is kept from the first call, before any new cell joins
# the port's net.
set port_nets {}
proc port_net { name } {
  if { [dict exists $::port_nets $name] } {
    return [dict get $::port_nets $name]
  }
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "slip: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  dict set ::port_nets $name $net
  return $net
}

# new cells and the nets they make
set new_nets {}
set new_cells {}
proc new_net { name } {
  if { ![dict exists $::new_nets $name] } {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

set scan_master [$db findMaster sg13g2_sdfrbpq_1]
foreach cell $patch_cells {
  lassign $cell kind name master pins
  if { $kind == "register" } {
    set inst [odb::dbInst_create $block $scan_master [odb_name $name]]
    [$inst findITerm Q] connect [new_net "[odb_name $name]_q"]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  }
  dict set new_cells $inst $pins
}

# the root net of a reference; trees are resolved once places are known
proc root_net { reference } {
  switch [lindex $reference 0] {
    driver {
      set inst [find_inst [lindex $reference 1]]
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      if { $net == "NULL" } {
        utl::error FLW 912 "slip: [lindex $reference 1]/[lindex $reference 2] drives nothing"
      }
      return $net
    }
    port { return [port_net [lindex $reference 1]] }
    register { return [dict get $::new_nets "[odb_name [lindex $reference 1]]_q"] }
    new { return [new_net [lindex $reference 1]] }
    default { utl::error FLW 913 "slip: reference $reference not handled" }
  }
}

# places: every new cell at the mean of what it connects to, repeated so that
# chains of new cells spread between their ends; clock, reset and nets of more
# than 16 loads do not pull. New nets are not connected yet, so the cells that
# share one are found from the patch itself (run slip6 read them from the
# unconnected nets, and 218 cells that touch only new nets stayed at the die
# centre, up to 880 um from their logic).
proc link_key { reference } {
  switch [lindex $reference 0] {
    new { return [lindex $reference 1] }
    register { return "[odb_name [lindex $reference 1]]_q" }
    default { return "" }
  }
}
set anchors {}
set links {}
set members {}
foreach cell $patch_cells {
  lassign $cell kind name
  if { $kind == "register" } {
    set inst [find_inst $name]
    dict lappend members "[odb_name $name]_q" $inst
    dict lappend links $inst "[odb_name $name]_q"
  }
}
dict for {inst pins} $new_cells {
  foreach pin $pins {
    set reference [lrange $pin 1 end]
    if { [lindex $pin 0] in {CLK RESET_B} } {
      continue
    }
    set key [link_key $reference]
    if { $key != "" } {
      dict lappend links $inst $key
      dict lappend members $key $inst
      continue
    }
    set net [root_net $reference]
    if { [llength [tree_nets $net]] < 3 && [load_count $net] <= 16 } {
      set driver [net_driver $net]
      if { $driver != "NULL" } {
        dict lappend anchors $inst [location $driver]
      }
    }
  }
}
foreach entry $patch_pins {
  lassign $entry name pin reference
  set key [link_key $reference]
  if { $key != "" } {
    dict lappend anchors_of_key $key [location [find_inst $name]]
  }
}
set place {}
set width [[$block getDieArea] dx]
set height [[$block getDieArea] dy]
dict for {inst pins} $new_cells {
  dict set place $inst [list [expr { $width / 2.0 }] [expr { $height / 2.0 }]]
}
set unplaced {}
foreach inst [dict keys $new_cells] {
  dict set unplaced $inst 1
}
for { set round 0 } { $round < 100 } { incr round } {
  set left {}
  dict for {inst pins} $new_cells {
    set points [expr { [dict exists $anchors $inst] ? [dict get $anchors $inst] : {} }]
    if { [dict exists $links $inst] } {
      foreach key [lsort -unique [dict get $links $inst]] {
        if { [info exists anchors_of_key] && [dict exists $anchors_of_key $key] } {
          lappend points {*}[dict get $anchors_of_key $key]
        }
        foreach other [lsort -unique [dict get $members $key]] {
          if { $other != $inst && ![dict exists $unplaced $other] } {
            lappend points [dict get $place $other]
          }
        }
      }
    }
    if { [llength $points] } {
      set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
      set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
      dict set place $inst [list $x $y]
    } else {
      dict set left $inst 1
    }
  }
  set unplaced $left
}
if { [dict size $unplaced] } {
  utl::error FLW 922 "slip: [dict size $unplaced] new cells connect to nothing placed, [[lindex [dict keys $unplaced] 0] getName] first"
}

puts "slip: [dict size $new_cells] cells placed at their connections"

# connections: each pin takes the copy of its signal nearest to it, a clock
# pin a leaf of its tree, and no net goes past the fanout limit of 8
proc distance { point inst } {
  lassign $point x y
  lassign [location $inst] ix iy
  return [expr { abs($x - $ix) + abs($y - $iy) }]
}

proc nearest_net { root point clock } {
  set best NULL
  set best_distance 1e30
  foreach net [tree_nets $root] {
    if { $clock && ![is_leaf $net] } {
      continue
    }
    if { [load_count $net] >= 8 } {
      continue
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      set d 0
    } else {
      set d [distance $point $driver]
    }
    if { $d < $best_distance } {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

set buffer_master [$db findMaster sg13g2_buf_2]
set split 0
set cloned 0
proc connect_reference { iterm reference point clock } {
  set root [root_net $reference]
  if { [lindex $reference 0] in {new register} } {
    $iterm connect $root
    return
  }
  connect_net $iterm $root $point $clock
}

proc connect_net { iterm root point clock } {
  set net [nearest_net $root $point $clock]
  if { $net == "NULL" } {
    set net [clone_leaf $root $point $clock]
  }
  if { $net == "NULL" } {
    set net [split_load $root $point]
  }
  $iterm connect $net
}

# every copy is full: the buffer that drives the nearest copy gets a twin on
# the same input, so that the new pin sits at the depth of its neighbours
proc clone_leaf { root point clock } {
  set copies [lsort -command [list by_distance $point] [lmap net [tree_nets $root] {
    if { !$clock || [is_leaf $net] } { set net } else { continue } }]]
  foreach net $copies {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![is_buffer $driver] } {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if { [load_count $parent] >= 8 } {
      continue
    }
    set name "eco_slip_leaf_[incr ::cloned]"
    set buffer [odb::dbInst_create $::block [$driver getMaster] $name]
    # the net is not named as its driver: a parasitics file names a net's inner
  # nodes NET:N and a pin INST:PIN, so equal names lose the net's parasitics
  set out [odb::dbNet_create $::block ${name}_x]
    $out setSigType [$net getSigType]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $out
    dict set ::place $buffer $point
    puts "slip: $name ([[$driver getMaster] getName]) beside [$driver getName] on [$parent getName]"
    return $out
  }
  return NULL
}

# no twin fits: a buffer takes the new pin and the nearest load
proc split_load { root point } {
  set net [lindex [lsort -command [list by_distance $point] [tree_nets $root]] 0]
  set loads [lmap other [$net getITerms] { if { [$other isInputSignal] } { set other } else { continue } }]
  set moved [lindex [lsort -command [list load_by_distance $point] $loads] 0]
  set name "eco_slip_split_[incr ::split]"
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  # the net is not named as its driver: a parasitics file names a net's inner
  # nodes NET:N and a pin INST:PIN, so equal names lose the net's parasitics
  set out [odb::dbNet_create $::block ${name}_x]
  $out setSigType [$net getSigType]
  $moved disconnect
  $moved connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  dict set ::place $buffer [location [$moved getInst]]
  puts "slip: $name on [$net getName] with [[$moved getInst] getName]"
  return $out
}

proc by_distance { point a b } {
  set da [expr { [net_driver $a] == "NULL" ? 0 : [distance $point [net_driver $a]] }]
  set db [expr { [net_driver $b] == "NULL" ? 0 : [distance $point [net_driver $b]] }]
  return [expr { $da < $db ? -1 : ($da > $db ? 1 : 0) }]
}

proc load_by_distance { point a b } {
  set da [distance $point [$a getInst]]
  set db [distance $point [$b getInst]]
  return [expr { $da < $db ? -1 : ($da > $db ? 1 : 0) }]
}

dict for {inst pins} $new_cells {
  set point [dict get $place $inst]
  foreach pin $pins {
    set name [lindex $pin 0]
    set reference [lrange $pin 1 end]
    set iterm [$inst findITerm $name]
    if { [$iterm isOutputSignal] } {
      $iterm connect [root_net $reference]
    } else {
      connect_reference $iterm $reference $point [expr { $name == "CLK" }]
    }
  }
}

puts "slip: new cells connected"

# changed registers take their new cones
set losing {}
foreach entry $patch_pins {
  lassign $entry name pin reference
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  set driver [net_driver [$iterm getNet]]
  if { $driver != "NULL" } {
    lappend losing $driver
  }
  $iterm disconnect
  connect_reference $iterm $reference [location $inst] [expr { $pin == "CLK" }]
}

# scan: each new flop joins a chain of its own clock tree and group, next to
# the nearest flop of that tree in the shortest chains; a synchronizer's
# stages go in as a pair
proc clock_tree { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set name [$driver getName]
    if { [regexp {u_cmux_(core|up|dn)([0-3])\.u_cell$} $name -> domain group] } {
      return $domain$group
    }
    set net [[$driver findITerm A] getNet]
  }
}

set chains {}
set chains_in [open $::env(SLIP_CHAINS)]
foreach line [split [read $chains_in] "\n"] {
  if { ![regexp {^\s*\{"chain": (\d+),} $line -> chain] } {
    continue
  }
  set members {}
  foreach {all name kind tree} [regexp -all -inline {\["([^"]*)", "(\w+)", "(\w+)"\]} $line] {
    lappend members [list [string map {\\\\ \\} $name] $kind $tree]
  }
  dict set chains $chain $members
}
close $chains_in
if { [dict size $chains] != 16 } {
  utl::error FLW 917 "slip: [dict size $chains] chains read from $::env(SLIP_CHAINS)"
}

set new_flops {}
dict for {inst pins} $new_cells {
  if { [[$inst getMaster] getName] == "sg13g2_sdfrbpq_1" } {
    lappend new_flops $inst
  }
}
set units {}
set paired {}
foreach inst $new_flops {
  if { $inst in $paired } {
    continue
  }
  set unit [list $inst]
  if { [string match *.stage1_q* [$inst getName]] } {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if { $next in $new_flops && [[$iterm getMTerm] getName] == "D" } {
        lappend unit $next
        lappend paired $next
      }
    }
  } elseif { [string match *.stage2_q* [$inst getName]] } {
    continue
  }
  lappend units $unit
}
foreach inst $new_flops {
  if { [string match *.stage2_q* [$inst getName]] && $inst ni $paired } {
    utl::error FLW 914 "slip: [$inst getName] has no first stage"
  }
}

set stitched {}
foreach unit $units {
  set first [lindex $unit 0]
  set last [lindex $unit end]
  set tree [clock_tree $first]
  set group [string index $tree end]
  set point [dict get $place $first]
  set lengths {}
  dict for {chain members} $chains {
    if { $chain / 4 == $group } {
      dict set lengths $chain [llength [lmap member $members { if { [lindex $member 1] == "flop" } { set member } else { continue } }]]
    }
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set best ""
  set best_distance 1e30
  dict for {chain members} $chains {
    if { $chain / 4 != $group || [dict get $lengths $chain] > $shortest + 4 } {
      continue
    }
    for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
      lassign [lindex $members $index] name kind member_tree
      lassign [lindex $members [expr { $index + 1 }]] next_name next_kind next_tree
      if { $kind != "flop" || $next_kind != "flop" || $member_tree != $tree || $next_tree != $tree
           || [string match *.stage1_q* $name] } {
        continue
      }
      set d [distance $point [find_chain_inst $name]]
      if { $d < $best_distance } {
        set best [list $chain $index]
        set best_distance $d
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 915 "slip: no place in a chain of tree $tree for [$first getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [find_chain_inst [lindex $members $index 0]]
  set next [find_chain_inst [lindex $members [expr { $index + 1 }] 0]]
  set scan_in [[$next findITerm SCD] getNet]
  set enable_root [port_net tst_se]
  [$next findITerm SCD] disconnect
  [$first findITerm SCD] connect $scan_in
  for { set step 1 } { $step < [llength $unit] } { incr step } {
    [[lindex $unit $step] findITerm SCD] connect [[[lindex $unit [expr { $step - 1 }]] findITerm Q] getNet]
  }
  [$next findITerm SCD] connect [[$last findITerm Q] getNet]
  foreach inst $unit {
    connect_net [$inst findITerm SCE] $enable_root [dict get $place $inst] 0
  }
  set entries [lmap inst $unit { list [$inst getName] flop $tree }]
  dict set chains $chain [linsert $members [expr { $index + 1 }] {*}$entries]
  puts "slip: [join [lmap inst $unit { $inst getName }] { and }] on tree $tree, chain $chain after [$previous getName]"
}

# chain list and DEF section, as the flow writes them
set total 0
set lockups 0
dict for {chain members} $chains {
  foreach member $members {
    if { [lindex $member 1] == "flop" } { incr total } else { incr lockups }
  }
}
set json [open $results/scan_chains.json w]
set def [open $results/scan_chains.def w]
puts $json "\{\"flops\": $total, \"lockups\": $lockups, \"chains\": \["
puts $def "SCANCHAINS 16 ;"
dict for {chain members} $chains {
  set group [expr { $chain / 4 }]
  set length [llength [lmap member $members { if { [lindex $member 1] == "flop" } { set member } else { continue } }]]
  set names [lmap member $members { format "\[\"%s\", \"%s\", \"%s\"\]" [string map {\\ \\\\} [lindex $member 0]] {*}[lrange $member 1 2] }]
  puts $json [format "  \{\"chain\": %d, \"group\": %d, \"clock\": \"shift_clk%d\", \"scan_in\": \"tst_si\[%d\]\",\
    \"scan_out\": \"tst_so\[%d\]\", \"length\": %d, \"cells\": \[%s\]\}%s" \
    $chain $group $group $chain $chain $length [join $names ", "] [expr { $chain < 15 ? "," : "" }]]
  puts $def "- chain$chain\n  + START PIN tst_si\[$chain\]\n  + ORDERED"
  foreach member $members {
    puts $def "    [lindex $member 0] ( IN [expr { [lindex $member 1] == "lockup" ? "D" : "SCD" }] ) ( OUT Q )"
  }
  puts $def "  + STOP PIN tst_so\[$chain\] ;"
}
puts $json "\]\}"
puts $def "END SCANCHAINS"
close $json
close $def

# Gates of the old cones that now drive nothing stay where they are, inputs
# connected, as spare logic: removing them would move no wire off the
# critical nets and would break the frozen placement.
set dead {}
set candidates $losing
while { [llength $candidates] } {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if { [dict exists $new_cells $inst] || [dict exists $dead $inst] || [[$inst getMaster] isBlock]
       || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie|fill|decap|antenna)} [[$inst getMaster] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![dict exists $dead [$load getInst]] } {
          set used 1
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        set used 1
      }
    }
  }
  if { $used } {
    continue
  }
  dict set dead $inst 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set driver [net_driver [$iterm getNet]]
      if { $driver != "NULL" } {
        lappend candidates $driver
      }
    }
  }
}
puts "slip: [dict size $dead] cells of the old cones drive nothing now and stay as spares"
set out [open $results/slip_spares.txt w]
puts $out [join [lmap inst [dict keys $dead] { $inst getName }] "\n"]
close $out

# legal places for the new cells only
dict for {inst point} $place {
  lassign $point x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if { ![dict exists $place $inst] && [$inst getPlacementStatus] != "NONE" && [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}
# Placed at the mean of their connections, the 420 gates of the read mux
# filled every free site of one spot in the channel between two SRAMs, and the
# router needed 43 passes there (runs slip4 and slip5). Two sites of padding
# on each side spread the new cells over about twice the area.
set padded [lmap inst [dict keys $place] { sta::find_instance [$inst getName] }]
set_placement_padding -instances $padded -left 2 -right 2
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  if { [dict exists $status_before $inst] } {
    $inst setPlacementStatus [dict get $status_before $inst]
  }
}
check_placement
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

puts "slip: [dict size $place] cells added ([llength $new_flops] flops, $cloned twin buffers, $split split buffers)"
set out [open $results/slip_added.txt w]
puts $out [join [lmap inst [dict keys $place] { $inst getName }] "\n"]
close $out

# every net whose pins changed loses its wires and is routed again
set rerouted 0
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  if { (![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins) && ![$net isSpecial] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched $net 1
    incr rerouted
  }
}
puts "slip: $rerouted nets with changed pins routed again"

source $project_dir/eco/make_way.tcl
set blocking [make_way [dict keys $place] $touched]
incr rerouted $blocking
puts "slip: $blocking nets that cross the new cells routed again"
global_route -end_incremental

# antennas are judged on the global routes of the nets routed again, before
# detailed routing, so that one detailed route serves the diodes too; the
# diodes make way as the new cells did
remove_fillers
set present [inst_names]
set unrouted [lmap net [$block getNets] { if { [$net getWire] == "NULL" && ![$net isSpecial] } { set net } else { continue } }]
set states [lock_placed]
repair_antennas -iterations 3 -ratio_margin 20
restore_placed $states
# repair_antennas leaves on those nets the wires that it made from their
# global routes to judge them; they are no detailed routes, and the router
# stops on them (DRT-1231) unless they go
set guide_wires 0
foreach net $unrouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr guide_wires
  }
}
puts "slip: $guide_wires wires that repair_antennas made from global routes taken off"
set diodes [new_insts $present]
global_route -start_incremental
set moved_off [make_way $diodes $touched]
incr rerouted [reroute_nets_of $diodes]
incr rerouted $moved_off
puts "slip: [llength $diodes] diodes on the global routes, $moved_off nets that cross them routed again"
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
global_route -end_incremental
set out [open $results/slip_diodes.txt w]
puts $out [join [lmap inst $diodes { $inst getName }] "\n"]
close $out
puts "slip: $rerouted nets routed again before detailed routing"
set out [open $results/slip_rerouted.txt w]
puts $out $rerouted
close $out
write_db $::env(SLIP_OUT)
# the detailed route follows in the same session when SLIP_ROUTE_OUT is set
# (a route started from the saved database stopped with DRT-1231 on pins of
# nets that kept their wires)
if { [info exists ::env(SLIP_ROUTE_OUT)] } {
  set ::slip_in_session 1
  source $project_dir/eco/slip_route.tcl
}
