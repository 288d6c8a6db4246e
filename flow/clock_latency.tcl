# clock latency of each tree behind the clock muxes, and of the SRAM branch
proc tree_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next NULL
      if { [regexp {^sg13g2_(buf|inv)_} $master] } {
        set next [[lindex [lmap output [$inst getITerms] { if { [$output isOutputSignal] } { set output } else { continue } }] 0] getNet]
      } elseif { [string match sg13g2_*lgcp_* $master] } {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if { $next != "NULL" } {
        lappend nets $next
      }
    }
  }
  return $sinks
}

# rising-edge arrival at each pin, latest and earliest over the corners loaded
proc sink_arrivals { names } {
  set late {}
  set early {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      lappend late [expr { [$path arrival] * 1e9 }]
    }
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if { $path != "NULL" } {
      lappend early [expr { [$path arrival] * 1e9 }]
    }
  }
  return [list $late $early]
}

proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0 }]
}

proc report_tree_latency { label names } {
  lassign [sink_arrivals $names] late early
  if { ![llength $late] } {
    puts [format "latency: %-32s %5d sinks, no clock arrival" $label [llength $names]]
    return
  }
  puts [format "latency: %-32s %5d sinks  late %.3f / %.3f / %.3f  early %.3f / %.3f / %.3f" \
    $label [llength $late] \
    [tcl::mathfunc::min {*}$late] [mean $late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [mean $early] [tcl::mathfunc::max {*}$early]]
}

proc report_clock_trees { } {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  puts "latency: rising edge in ns, min / mean / max, late and early over the corners loaded"
  set muxes [lsort [lmap inst [$block getInsts] {
    if { [regexp {u_cmux_(core|up|dn)[0-3]\.u_cell$} [$inst getName]] } { set inst } else { continue }
  }]]
  foreach mux [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $muxes] {
    set registers {}
    set macros {}
    foreach name [tree_sinks [[$mux findITerm X] getNet]] {
      set inst [$block findInst [file dirname $name]]
      if { $inst != "NULL" && [[$inst getMaster] isBlock] } {
        lappend macros $name
      } else {
        lappend registers $name
      }
    }
    report_tree_latency [regsub {\.u_cell$} [$mux getName] {}] $registers
    if { [llength $macros] } {
      report_tree_latency "  SRAM clock pins" $macros
    }
  }
}
