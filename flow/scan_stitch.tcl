set block [ord::get_db_block]
set db [ord::get_db]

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

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# items are {x y flop...}; a synchronizer's pair is one item
proc serpentine { items axis descending } {
  set count [llength $items]
  if { $count < 2 } {
    return $items
  }
  set across [expr { 1 - $axis }]
  set order [expr { $descending ? "-decreasing" : "-increasing" }]
  set sorted [lsort -integer $order -index $axis $items]
  set bands [expr { max(1, int(sqrt($count) / 2)) }]
  set result {}
  for { set band 0 } { $band < $bands } { incr band } {
    set first [expr { $band * $count / $bands }]
    set last [expr { ($band + 1) * $count / $bands - 1 }]
    set direction [expr { $band % 2 ? "-decreasing" : "-increasing" }]
    lappend result {*}[lsort -integer $direction -index $across [lrange $sorted $first $last]]
  }
  return $result
}

# the axis along which a set of items is longest
proc long_axis { items } {
  if { [llength $items] == 0 } {
    return 1
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { $width > $height ? 0 : 1 }]
}

proc flop_count { items } {
  set count 0
  foreach item $items {
    incr count [expr { [llength $item] - 2 }]
  }
  return $count
}

# parts of the given flop counts, cut across the long axis
proc cut { items targets } {
  set axis [long_axis $items]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr { 1 - $axis }] $items]]
  set parts [lmap target $targets { list }]
  set part 0
  set limit [lindex $targets 0]
  set done 0
  foreach item $sorted {
    while { $done >= $limit && $part < [llength $targets] - 1 } {
      incr part
      incr limit [lindex $targets $part]
    }
    lset parts $part [concat [lindex $parts $part] [list $item]]
    incr done [expr { [llength $item] - 2 }]
  }
  return $parts
}

proc quarters { count } {
  return [lmap quarter {0 1 2 3} { expr { ($count + $quarter) / 4 } }]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# the net a port reaches inside, past its port buffer
proc port_net { bterm } {
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc q_net { inst } {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock tree
set first_stage_patterns {*.stage1_q*}
set flops {}
set roots {}
set first_stages {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { $source == "NULL" || ![regexp {u_cmux_(core|up|dn)([0-3])\.u_cell$} [$source getName] -> domain group] } {
    utl::error FLW 901 "scan: [$inst getName] is not clocked from a clock mux"
  }
  dict set flops $inst [list $group $domain]
  dict set roots $inst [[$source findITerm X] getNet]
  foreach pattern $first_stage_patterns {
    if { [string match $pattern [$inst getName]] } {
      lappend first_stages $inst
    }
  }
}

# A synchronizer's first stage is followed by its second, so that no chain or
# segment ends on it and its output feeds only flops.
set partner {}
foreach inst $first_stages {
  foreach load [[q_net $inst] getITerms] {
    set next [$load getInst]
    if { [[$load getMTerm] getName] == "D" && $next != $inst && [dict exists $flops $next]
         && [dict get $flops $next] eq [dict get $flops $inst] && ![dict exists $partner $next] } {
      dict set partner $inst $next
      dict set partner $next $inst
      break
    }
  }
  if { ![dict exists $partner $inst] } {
    utl::error FLW 902 "scan: no second stage found for [$inst getName]"
  }
}

set items {}
dict for {inst tree} $flops {
  if { [dict exists $partner $inst] && $inst ni $first_stages } {
    continue
  }
  set item [concat [inst_center $inst] [list $inst]]
  if { [dict exists $partner $inst] } {
    lappend item [dict get $partner $inst]
  }
  dict lappend items $tree $item
}

# chains: core, then up and dn, then core back towards the start
set chains {}
set total [dict size $flops]
puts "scan: $total flops, group shares (core up dn):"
foreach group {0 1 2 3} {
  foreach domain {core up dn} {
    set found($domain) [expr { [dict exists $items [list $group $domain]] ? [dict get $items [list $group $domain]] : {} }]
  }
  set count [flop_count [concat $found(core) $found(up) $found(dn)]]

  # up and dn spread evenly, and core fills each chain to a quarter of the group
  set targets [quarters $count]
  foreach domain {up dn} {
    set part($domain) [cut $found($domain) [quarters [flop_count $found($domain)]]]
    set targets [lmap target $targets share $part($domain) { expr { max(0, $target - [flop_count $share]) } }]
  }
  set part(core) [cut $found(core) $targets]
  puts [format "scan:   group %d  %5d flops  %5.2f%%  (%d %d %d )" $group $count [expr { 100.0 * $count / $total }] \
    [flop_count $found(core)] [flop_count $found(up)] [flop_count $found(dn)]]
  for { set quarter 0 } { $quarter < 4 } { incr quarter } {
    set core [lindex $part(core) $quarter]
    set axis [long_axis $core]
    set across [expr { 1 - $axis }]
    set middle 0
    if { [llength $core] } {
      set middle [lindex [lsort -integer -index $across $core] [expr { [llength $core] / 2 }] $across]
    }
    set out [lmap item $core { if { [lindex $item $across] < $middle } { set item } else { continue } }]
    set back [lmap item $core { if { [lindex $item $across] >= $middle } { set item } else { continue } }]
    set segments [list core [serpentine $out $axis 1]]
    set last [lindex $segments 1 end]
    foreach domain {up dn} {
      set order [serpentine [lindex $part($domain) $quarter] [long_axis [lindex $part($domain) $quarter]] 1]
      if { [llength $order] == 0 } {
        continue
      }
      if { [llength $last] && [distance $last [lindex $order end]] < [distance $last [lindex $order 0]] } {
        set order [lreverse $order]
      }
      lappend segments $domain $order
      set last [lindex $order end]
    }
    lappend segments core [serpentine $back $axis 0]
    dict set chains [expr { 4 * $group + $quarter }] $segments
  }
}

# ports
set se_net [port_net [$block findBTerm tst_se]]
set tiehi [$db findMaster sg13g2_tiehi]
set lockup [$db findMaster sg13g2_dllrq_1]
set buffer [$db findMaster sg13g2_buf_2]

# stitching
set report {}
set lockups 0
dict for {chain segments} $chains {
  set group [expr { $chain / 4 }]
  set si_term [$block findBTerm "tst_si\[$chain\]"]
  set so_term [$block findBTerm "tst_so\[$chain\]"]
  if { [$si_term getNet] == "NULL" } {
    $si_term connect [odb::dbNet_create $block "tst_si\[$chain\]"]
  }
  set net [port_net $si_term]
  set previous NULL
  set previous_tree ""
  set cells {}
  set length 0
  foreach {domain order} $segments {
    foreach item $order {
      foreach inst [lrange $item 2 end] {
        set tree $domain$group
        if { $previous != "NULL" && $tree != $previous_tree } {
          set name "scan_lockup_${chain}_$lockups"
          set latch [odb::dbInst_create $block $lockup $name]
          set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
          set tie_net [odb::dbNet_create $block "${name}_high"]
          [$tie findITerm L_HI] connect $tie_net
          connect_pin $latch RESET_B $tie_net
          connect_pin $latch D $net
          connect_pin $latch GATE_N [dict get $roots $previous]
          set net [odb::dbNet_create $block "${name}_q"]
          [$latch findITerm Q] connect $net
          place_at $latch [[$previous getBBox] xMin] [[$previous getBBox] yMin]
          place_at $tie [[$previous getBBox] xMin] [[$previous getBBox] yMin]
          lappend cells [list $name lockup $previous_tree]
          incr lockups
        }
        connect_pin $inst SCD $net
        connect_pin $inst SCE $se_net
        set net [q_net $inst]
        lappend cells [list [$inst getName] flop $tree]
        incr length
        set previous $inst
        set previous_tree $tree
      }
    }
  }

  # the RTL ties the scan output low: the chain end drives it instead
  set port_net [$so_term getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 903 "scan: tst_so\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set kind [[$driver_inst getMaster] getName]
  if { [string match sg13g2_tie* $kind] } {
    $driver disconnect
    odb::dbInst_destroy $driver_inst
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm X] connect $port_net
    place_at $port_buffer [[$previous getBBox] xMin] [[$previous getBBox] yMin]
  } elseif { [string match sg13g2_buf_* $kind] } {
    set tie_net [[$driver_inst findITerm A] getNet]
    set port_buffer $driver_inst
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        set tie [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $tie
      }
    }
    [$port_buffer findITerm A] disconnect
    if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  } else {
    utl::error FLW 904 "scan: tst_so\[$chain\] is driven by $kind, not by the RTL's tie"
  }
  [$port_buffer findITerm A] connect $net

  dict set report $chain [list $group $length $cells]
}

# hand-off: chain list and DEF section
set lengths [lmap {chain entry} $report { lindex $entry 1 }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan: 16 chains of %d to %d flops (%.1f%% apart), %d lockup latches" \
  $shortest $longest [expr { 100.0 * ($longest - $shortest) / $shortest }] $lockups]

set json [open $::env(RESULTS_DIR)/scan_chains.json w]
set def [open $::env(RESULTS_DIR)/scan_chains.def w]
puts $json "\{\"flops\": $total, \"lockups\": $lockups, \"chains\": \["
puts $def "SCANCHAINS 16 ;"
dict for {chain entry} $report {
  lassign $entry group length cells
  set names [lmap cell $cells { format "\[\"%s\", \"%s\", \"%s\"\]" [string map {\\ \\\\} [lindex $cell 0]] {*}[lrange $cell 1 2] }]
  puts $json [format "  \{\"chain\": %d, \"group\": %d, \"clock\": \"shift_clk%d\", \"scan_in\": \"tst_si\[%d\]\",\
    \"scan_out\": \"tst_so\[%d\]\", \"length\": %d, \"cells\": \[%s\]\}%s" \
    $chain $group $group $chain $chain $length [join $names ", "] [expr { $chain < 15 ? "," : "" }]]
  puts $def "- chain$chain\n  + START PIN tst_si\[$chain\]\n  + ORDERED"
  foreach cell $cells {
    if { [lindex $cell 1] == "lockup" } {
      puts $def "    [lindex $cell 0] ( IN D ) ( OUT Q )"
    } else {
      puts $def "    [lindex $cell 0] ( IN SCD ) ( OUT Q )"
    }
  }
  puts $def "  + STOP PIN tst_so\[$chain\] ;"
}
puts $json "\]\}"
puts $def "END SCANCHAINS"
close $json
close $def
