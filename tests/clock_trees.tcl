set project [file dirname [file dirname [file normalize [info script]]]]

proc fail { message } {
  puts "clock_trees: FAIL $message"
  exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_SDC CLOCK_TABLE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode [file rootname [file tail $::env(CLOCK_SDC)]]

# design and views
if { ![file readable $::env(CLOCK_ODB)] || [catch { read_db $::env(CLOCK_ODB) } message] } {
  fail "cannot read $::env(CLOCK_ODB): [expr { [info exists message] ? $message : {no such file} }]"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "$::env(CLOCK_ODB) holds no block"
}

# The SRAM views have no -40 C corner, so the fast corner takes their -55 C one.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
set macro_corner [string map {m40C m55C} $corner]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ni $macros } {
    lappend macros $master
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$macro_corner.lib
  }
}
foreach library $libraries {
  if { ![file readable $library] } {
    fail "no view $library"
  }
  read_liberty $library
}

if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  if { ![file readable $::env(CLOCK_SPEF)] } {
    fail "cannot read $::env(CLOCK_SPEF)"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
  read_spef $::env(CLOCK_SPEF)
  sta::set_path_divider /
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# The constraints source common.tcl from the project root, and propagate the
# clocks only once the tree is built.
set ::clock_tree_built 1
cd $project
read_sdc $::env(CLOCK_SDC)

# The 5% derate of the constraints is taken out, so that the figures are the
# nominal insertion delays that sign-off reports.
unset_timing_derate

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if { [info exists ::env(CLOCK_NAMES)] && $::env(CLOCK_NAMES) ne "" } {
  foreach name $::env(CLOCK_NAMES) {
    if { $name ni $clocks } {
      fail "no clock $name in $mode (clocks: $clocks)"
    }
  }
  set clocks $::env(CLOCK_NAMES)
}

# clock path tracing
# Arrivals count from the rising edge of the pin's own clock, since each shift
# clock rises on a later edge of clk_tst (10, 20 and 30 ns for shift_clk1 to 3).
array set edges {}
proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  set pin_clocks [get_property $pin clocks]
  if { ![string is double -strict $value] || ![llength $pin_clocks] } {
    return ""
  }
  set clock [lindex $pin_clocks 0]
  set name [get_name $clock]
  if { ![info exists ::edges($name)] } {
    set ::edges($name) [expr { [lindex [$clock waveform] 0] * 1e9 }]
  }
  return [expr { $value - $::edges($name) }]
}

proc kind { inst } {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
    return buffer
  } elseif { [string match sg13g2_mux* $name] } {
    return mux
  } elseif { [string match sg13g2_*lgcp* $name] } {
    return gate
  }
  return divider
}

# Walking up from a pin gives, per pin, the totals of each kind of delay from
# the clock port, the buffer count and the first mux (or else gate) on the way,
# which names its tree. The input drive of the port is lumped with the wire to
# the first cell, because the timer shows both on the port net.
array set totals {}
set nesting 0
proc upstream { pin } {
  if { [incr ::nesting] > 200 } {
    fail "clock path through [get_full_name $pin] does not end at a port"
  }
  set parts [walk $pin]
  incr ::nesting -1
  return $parts
}

proc walk { pin } {
  global totals
  set key [get_full_name $pin]
  if { [info exists totals($key)] } {
    return $totals($key)
  }
  set here [arrival $pin]
  set parts [dict create port 0.0 mux 0.0 gate 0.0 buffer 0.0 divider 0.0 wire 0.0 depth 0 upper 0 balance 0 start "" started port gated 0]
  if { $here eq "" } {
    return [set totals($key) ""]
  }

  if { [get_property $pin is_port] } {
    dict set parts port $here
    dict set parts start [get_full_name $pin]
  } elseif { [get_property $pin direction] eq "output" } {
    set inst [get_cells -of_objects $pin]
    set kind [kind $inst]
    # A divider flop takes its data from another shift clock, so its own clock
    # pin is taken first.
    set input ""
    foreach candidate [get_pins -of_objects $inst -filter "direction==input"] {
      if { [llength [get_property $candidate clocks]] && [arrival $candidate] ne "" } {
        if { [get_property $candidate is_clock] } {
          set input $candidate
          break
        } elseif { $input eq "" } {
          set input $candidate
        }
      }
    }
    if { $input eq "" } {
      return [set totals($key) ""]
    }
    set parts [upstream $input]
    if { $parts eq "" } {
      return [set totals($key) ""]
    }
    dict set parts $kind [expr { [dict get $parts $kind] + $here - [arrival $input] }]
    if { $kind eq "buffer" } {
      dict incr parts depth
      if { [string match delaybuf_* [get_name $inst]] } {
        dict incr parts balance
      }
    } elseif { $kind eq "gate" } {
      dict set parts gated 1
    }
    if { ($kind eq "mux" && [dict get $parts started] ne "mux")
         || ($kind eq "gate" && [dict get $parts started] eq "port") } {
      dict set parts start [get_full_name $inst]
      dict set parts started $kind
      dict set parts upper [dict get $parts depth]
    }
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver ""
    set part wire
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [get_pins [$iterm getName /]]
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [sta::find_pin [$bterm getName]]
      set part port
    }
    if { $driver eq "" } {
      return [set totals($key) ""]
    }
    set parts [upstream $driver]
    if { $parts eq "" } {
      return [set totals($key) ""]
    }
    set delay [expr { $here - [arrival $driver] }]
    dict set parts $part [expr { [dict get $parts $part] + $delay }]
    if { ![info exists ::wires([$net getName])] || $::wires([$net getName]) < $delay } {
      set ::wires([$net getName]) $delay
    }
  }
  set totals($key) $parts
  return $parts
}

proc mean { values } {
  return [expr { [tcl::mathop::+ 0.0 {*}$values] / [llength $values] }]
}

# sinks by clock and tree
# all_registers leaves out the SRAM BIST clock pins, which are added from the
# macros.
set sinks [all_registers -clock_pins]
set memories [get_cells -quiet -filter "is_memory==1"]
if { [llength $memories] } {
  foreach pin [get_pins -of_objects $memories -filter "direction==input"] {
    if { [llength [get_property $pin clocks]] && $pin ni $sinks } {
      lappend sinks $pin
    }
  }
}
if { ![llength $sinks] } {
  fail "no register clock pins in $::env(CLOCK_ODB)"
}
set trees {}
set unclocked 0
foreach pin $sinks {
  set pin_clocks [get_property $pin clocks]
  set parts [upstream $pin]
  if { ![llength $pin_clocks] || $parts eq "" } {
    incr unclocked
    continue
  }
  set clock [get_name [lindex $pin_clocks 0]]
  set role [expr { [get_property [get_cells -of_objects $pin] is_memory] ? "sram" : "register" }]
  dict set parts arrival [arrival $pin]
  dict lappend trees [list $clock [dict get $parts start]] [list $role $parts]
}
puts "clock_trees: $mode $corner, [llength $sinks] clock pins, $unclocked without a clock arrival"

set out [open $::env(CLOCK_TABLE) w]
set columns {mode corner clock tree sinks gated min max mean skew depth_min depth_max port mux gate buffer divider wire sram_pins sram_min sram_max sram_mean sram_ahead sram_ahead_clock upper_max balance_max}
puts $out [join $columns \t]
set format "%-10s %-24s %5s %5s %6s %6s %6s %6s %5s  %5s %5s %5s %6s %5s %5s  %4s %6s %6s"
puts [format $format clock tree sinks gated min max mean skew depth port mux gate buffer div wire sram mean ahead]

foreach clock $clocks {
  set found [lsort [lmap key [dict keys $trees] { if { [lindex $key 0] eq $clock } { set key } else { continue } }]]
  if { ![llength $found] } {
    fail "clock $clock reaches no sink in $mode"
  }

  # SRAM pins ahead of the registers of the tree and of the whole clock
  set everyone {}
  foreach key $found {
    foreach entry [dict get $trees $key] {
      if { [lindex $entry 0] eq "register" } {
        lappend everyone [dict get [lindex $entry 1] arrival]
      }
    }
  }
  set clock_mean [expr { [llength $everyone] ? [mean $everyone] : "" }]

  set clock_depth 0
  foreach key [concat $found [list [list $clock all]]] {
    set registers {}
    set srams {}
    if { [lindex $key 1] eq "all" } {
      foreach tree $found {
        foreach entry [dict get $trees $tree] {
          lappend [lindex $entry 0]s [lindex $entry 1]
        }
      }
    } else {
      foreach entry [dict get $trees $key] {
        lappend [lindex $entry 0]s [lindex $entry 1]
      }
    }
    set row [list $mode $corner $clock [lindex $key 1] [llength $registers] \
      [tcl::mathop::+ 0 {*}[lmap parts $registers { dict get $parts gated }]]]
    if { [llength $registers] } {
      set times [lmap parts $registers { dict get $parts arrival }]
      set depths [lmap parts $registers { dict get $parts depth }]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      lappend row $low $high [mean $times] [expr { $high - $low }] \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]
      foreach part {port mux gate buffer divider wire} {
        lappend row [mean [lmap parts $registers { dict get $parts $part }]]
      }
      set clock_depth [expr { max($clock_depth, [tcl::mathfunc::max {*}$depths]) }]
    } else {
      lappend row {*}[lrepeat 12 ""]
    }
    lappend row [llength $srams]
    if { [llength $srams] } {
      set times [lmap parts $srams { dict get $parts arrival }]
      set tree_mean [expr { [llength $registers] ? [mean [lmap parts $registers { dict get $parts arrival }]] : "" }]
      lappend row [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
        [expr { $tree_mean eq "" ? "" : $tree_mean - [mean $times] }] \
        [expr { $clock_mean eq "" ? "" : $clock_mean - [mean $times] }]
    } else {
      lappend row "" "" "" "" ""
    }
    set everything [concat $registers $srams]
    lappend row [tcl::mathfunc::max {*}[lmap parts $everything { dict get $parts upper }]] \
      [tcl::mathfunc::max {*}[lmap parts $everything { dict get $parts balance }]]
    set row [lmap value $row { expr { [string is double -strict $value] && ![string is integer $value] ? [format %.3f $value] : $value } }]
    puts $out [join $row \t]
    puts [format $format [lindex $row 2] [regsub -all {^u_clk_rst\.|\.u_cell$} [lindex $row 3] {}] {*}[lrange $row 4 9] \
      [join [lrange $row 10 11] -] {*}[lrange $row 12 18] {*}[lrange $row 21 22]]
  }

  # A clock without a single buffer has no tree, which is what a database from
  # before the tree stage gives.
  if { $clock_depth == 0 } {
    fail "clock $clock has no buffer between its source and its sinks"
  }
}
close $out

# slowest clock nets
set dbu [$block getDbUnitsPerMicron]
array set wires {}
foreach {name delay} [lrange [lsort -stride 2 -index 1 -real -decreasing [array get wires]] 0 23] {
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set span [expr { ([$box dx] + [$box dy]) / double($dbu) }]
  set loads [llength [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]]
  puts [format "wire: %-48s %6.3f ns %6.0f um span %3d loads" $name $delay $span $loads]
}
puts "clock_trees: table in $::env(CLOCK_TABLE)"
