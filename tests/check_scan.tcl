# usage: openroad -no_init -exit -db build/.../3_place.odb tests/check_scan.tcl
set failures 0
proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

if { [catch { ord::get_db_block } block] || $block == "NULL" } {
  puts "FAIL: no database loaded (give it with -db)"
  exit 2
}
set first_stage_patterns {*.stage1_q*}
set pass_through {sg13g2_buf_* sg13g2_dlygate*}

proc is_pass_through { inst } {
  foreach pattern $::pass_through {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the cell that roots a pin's net, through buffers, inverter pairs and, for a
# register's clock, clock gates
proc root { iterm { through_gates 0 } } {
  set net [$iterm getNet]
  set inverted 0
  while { $net != "NULL" } {
    set from [driver $net]
    if { $from == "NULL" } {
      return [list NULL $inverted]
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if { $through_gates && [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      return [list $inst $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inverted]
}

proc tree { inst { pin CLK } } {
  lassign [root [$inst findITerm $pin] 1] source inverted
  if { $source == "NULL" || $inverted || ![regexp {u_cmux_(core|up|dn)([0-3])\.u_cell$} [$source getName] -> domain group] } {
    return ""
  }
  return $domain$group
}

# scan loads reached from a net through buffers and delay cells
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_pass_through $inst] } {
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        lappend found {*}[scan_loads $out]
      }
    } elseif { $pin == "SCD" || ($pin == "D" && [string match sg13g2_dll* [[$inst getMaster] getName]]) } {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match tst_so* [$bterm getName]] } {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc reaches_port { iterm name } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $name } {
        return 1
      }
    }
    set from [driver $net]
    if { $from == "NULL" || ![is_pass_through [$from getInst]] } {
      return 0
    }
    set net [[[$from getInst] findITerm A] getNet]
  }
  return 0
}

proc is_first_stage { inst } {
  foreach pattern $::first_stage_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# every group's muxes pass its own shift clock
foreach group {0 1 2 3} {
  foreach domain {core up dn} {
    set mux [$block findInst "u_clk_rst.u_cmux_$domain$group.u_cell"]
    if { $mux == "NULL" } {
      fail "clock mux u_cmux_$domain$group not found"
      continue
    }
    lassign [root [$mux findITerm A1]] source inverted
    if { $source == "NULL" || $inverted || [$source getName] != "u_clk_rst.u_sflop$group.u_cell" } {
      fail "u_cmux_$domain$group does not select shift_clk$group in test mode"
    }
  }
}

# walk the chains
set chained {}
set lengths {}
set lockups 0
set group_count {0 0 0 0}
set group_domains {0 {} 1 {} 2 {} 3 {}}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set group [expr { $chain / 4 }]
  set port [$block findBTerm "tst_si\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail "chain $chain: tst_si\[$chain\] is not connected"
    lappend lengths 0
    continue
  }
  set loads [scan_loads [$port getNet]]
  set length 0
  set previous NULL
  set previous_tree ""
  set latch_tree ""
  set domains {}
  set ended 0
  while { !$ended } {
    if { [llength $loads] != 1 } {
      fail "chain $chain: [llength $loads] scan loads after [expr { $previous == "NULL" ? "tst_si" : [$previous getName] }]"
      break
    }
    lassign [lindex $loads 0] kind load
    if { $kind == "port" } {
      if { [$load getName] != "tst_so\[$chain\]" } {
        fail "chain $chain ends on [$load getName]"
      }
      set ended 1
      break
    }
    set inst [$load getInst]
    if { [dict exists $chained $inst] } {
      fail "chain $chain: [$inst getName] is already in chain [dict get $chained $inst]"
      break
    }
    dict set chained $inst $chain
    if { [[$load getMTerm] getName] == "D" } {
      incr lockups
      set gate [tree $inst GATE_N]
      if { $previous == "NULL" || $gate != $previous_tree } {
        fail "chain $chain: lockup [$inst getName] is not clocked by the tree before it"
      }
      if { [lindex [root [$inst findITerm RESET_B]] 0] == "NULL"
           || ![string match sg13g2_tiehi [[[lindex [root [$inst findITerm RESET_B]] 0] getMaster] getName]] } {
        fail "chain $chain: lockup [$inst getName] has RESET_B not tied high"
      }
      if { [is_first_stage $previous] } {
        fail "chain $chain: synchronizer first stage [$previous getName] feeds a lockup latch"
      }
      set latch_tree $gate
    } else {
      set current [tree $inst]
      if { $current == "" } {
        fail "chain $chain: [$inst getName] is not clocked from a clock mux"
      } elseif { ![string match *$group $current] } {
        fail "chain $chain: [$inst getName] is on tree $current, outside group $group"
      }
      if { $previous != "NULL" && $current != $previous_tree && $latch_tree == "" } {
        fail "chain $chain: no lockup latch between $previous_tree ([$previous getName]) and $current ([$inst getName])"
      }
      if { ![reaches_port [$inst findITerm SCE] tst_se] } {
        fail "chain $chain: [$inst getName] scan enable is not tst_se"
      }
      if { $length == 0 && ![string match core* $current] } {
        fail "chain $chain begins on $current, not on a core register"
      }
      dict set domains [string trimright $current 0123] 1
      set previous $inst
      set previous_tree $current
      set latch_tree ""
      incr length
    }
    set loads [scan_loads [[$inst findITerm Q] getNet]]
  }
  if { $ended } {
    if { $previous == "NULL" } {
      fail "chain $chain is empty"
    } else {
      if { $latch_tree != "" } {
        fail "chain $chain ends on a lockup latch"
      }
      if { ![string match core* $previous_tree] } {
        fail "chain $chain ends on $previous_tree, not on a core register"
      }
      if { [is_first_stage $previous] } {
        fail "chain $chain ends on synchronizer first stage [$previous getName]"
      }
    }
  }
  lappend lengths $length
  lset group_count $group [expr { [lindex $group_count $group] + $length }]
  dict set group_domains $group [dict merge [dict get $group_domains $group] $domains]
}

# every scan flop is in a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $chained $inst] } {
      fail "[$inst getName] is in no chain"
    }
  }
}

# balance
set total [tcl::mathop::+ {*}$group_count]
puts "scan check: $scan_flops scan flops, $total in chains, $lockups lockup latches"
for { set chain 0 } { $chain < 16 } { incr chain } {
  puts [format "  chain %2d  group %d  %5d flops" $chain [expr { $chain / 4 }] [lindex $lengths $chain]]
}
foreach group {0 1 2 3} {
  set share [expr { $total ? 100.0 * [lindex $group_count $group] / $total : 0 }]
  set present [lsort [dict keys [dict get $group_domains $group]]]
  puts [format "  group %d  %5d flops  %5.2f%%  domains: %s" $group [lindex $group_count $group] $share $present]
  if { $share < 23.0 || $share > 27.0 } {
    fail [format "group %d holds %.2f%% of the scan flops, outside 23 to 27%%" $group $share]
  }
  if { [llength $present] != 3 } {
    fail "group $group does not hold all three domains"
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if { $shortest == 0 || $longest > 1.05 * $shortest } {
  fail "chain lengths $shortest to $longest are not within 5%"
}

if { $failures } {
  puts "scan check: $failures failures"
  exit 1
}
puts "scan check: passed"
exit 0
