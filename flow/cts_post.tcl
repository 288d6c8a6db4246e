source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]

# sram branch
# The SRAMs get a plain buffered branch from the root of their tree, which
# leaves their clock well ahead of the registers'. Each SRAM has a leaf buffer
# at its clock pins; leaves are grouped by position, each group's driver hangs
# on the branch head, and long wires get repeaters.
set dbu [$block getDbUnitsPerMicron]
set ::branch_block $block
set ::branch_span [expr { 400 * $dbu }]
set ::branch_fanout 4
set ::branch_count 0

proc branch_buffer { name x y input } {
  set inst [odb::dbInst_create $::branch_block $::branch_master $name]
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::branch_block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

proc branch_wire { net x0 y0 x1 y1 } {
  set dx [expr { abs($x1 - $x0) }]
  set length [expr { $dx + abs($y1 - $y0) }]
  for { set step 1 } { $step * $::branch_span < $length } { incr step } {
    set along [expr { $step * $::branch_span }]
    if { $along <= $dx } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? $along - $dx : $dx - $along) }]
    }
    set net [branch_buffer "sram_clock_repeater_[incr ::branch_count]" $x $y $net]
  }
  return $net
}

# halves across the longer side until each group fits one driver
proc branch_groups { points } {
  if { [llength $points] <= $::branch_fanout } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [branch_groups [lrange $sorted 0 $half-1]] [branch_groups [lrange $sorted $half end]]]
}

set branches {}
foreach root_name $::sram_clock_roots {
  set root [$block findNet $root_name]
  set driver NULL
  set ::branch_master NULL
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set ::branch_master [[$iterm getInst] getMaster]
    }
  }
  if { $driver == "NULL" || $::branch_master == "NULL" } {
    utl::error FLW 911 "sram clock: no driver or tree buffer on $root_name"
  }

  # The latency balancer delays this tree ahead of its clock mux, because the
  # registers behind it are fewer than in the other trees of the clock. Its
  # delay buffers move behind the mux onto the registers' side, so that the
  # SRAMs do not wait for them.
  foreach input [$driver getITerms] {
    if { ![$input isInputSignal] || [$input getNet] == "NULL" } {
      continue
    }
    set chain {}
    set net [$input getNet]
    while { 1 } {
      set source [lindex [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0]
      if { $source == "" || ![string match delaybuf_* [[$source getInst] getName]]
           || [llength [$net getITerms]] != 2 } {
        break
      }
      set chain [linsert $chain 0 [$source getInst]]
      set net [[[$source getInst] findITerm A] getNet]
    }
    if { ![llength $chain] } {
      continue
    }
    set tail [[[lindex $chain end] findITerm X] getNet]
    set tree_inputs [lmap iterm [$root getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    $input disconnect
    $input connect $net
    set first [[lindex $chain 0] findITerm A]
    $first disconnect
    $first connect $root
    foreach iterm $tree_inputs {
      $iterm disconnect
      $iterm connect $tail
    }
    foreach inst $chain {
      $inst setLocation {*}[$driver getLocation]
    }
    puts "sram clock: [llength $chain] delay buffers moved behind [$driver getName]"
  }

  # one leaf for each SRAM, just outside the edge that holds its clock pins
  set leaves {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name net_name
    if { $net_name == $root_name } {
      dict lappend leaves $inst_name [[$block findInst $inst_name] findITerm $pin_name]
    }
  }
  set points {}
  dict for {inst_name iterms} $leaves {
    set macro [[$block findInst $inst_name] getBBox]
    set box [[lindex $iterms 0] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { [$box yMin] > ([$macro yMin] + [$macro yMax]) / 2 ? [$macro yMax] + 12 * $dbu : [$macro yMin] - 16 * $dbu }]
    lappend points [list $x $y $iterms]
  }

  lassign [$driver getLocation] x y
  set head [branch_buffer "sram_clock_head_[llength $branches]" $x $y $root]
  foreach group [branch_groups $points] {
    set gx [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group] }]
    set gy [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group] }]
    set group_net [branch_buffer "sram_clock_group_[incr ::branch_count]" $gx $gy [branch_wire $head $x $y $gx $gy]]
    foreach point $group {
      lassign $point px py iterms
      set leaf [branch_buffer "sram_clock_leaf_[incr ::branch_count]" $px $py [branch_wire $group_net $gx $gy $px $py]]
      foreach iterm $iterms {
        $iterm connect $leaf
      }
    }
  }
  lappend branches $head
}
puts "sram clock: $::branch_count buffers on [llength $branches] branches"

# The tree builder moves the clock muxes to their sinks, which leaves the shift
# clock nets from the divider long. repair_design runs ahead of the first
# sta::clear_sta, after which it fails on pins it kept from its earlier run
# (ORD-2018).
estimate_parasitics -placement
repair_design_helper

# timing modes
set ::clock_tree_built 1
set ::project_dir [file dirname [file dirname [file normalize [info script]]]]

# The constraints source constraints/common.tcl from the project root. The port
# budgets' helper keeps the pins that got a reference pin across sessions, and
# would refuse the next mode's delays on the same ports, so its list is cleared
# together with the timer. Parasitics are estimated before the clocks exist,
# because estimate_parasitics skips the nets of ideal clocks.
proc read_mode { sdc } {
  sta::clear_sta
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  estimate_parasitics -placement
  set here [pwd]
  cd $::project_dir
  log_cmd read_sdc $sdc
  cd $here
}

proc report_mode { mode } {
  puts "timing: $mode"
  report_tns
  report_wns
  report_worst_slack -min
  report_worst_slack -max
}

read_mode $::env(ADM_FUNC_SDC)

# clock pin slew
# A few sinks sit far from their tree's leaves. Sign-off holds clock pins to
# 150 ps at the typical corner, so any pin above that at the slow corner gets
# a buffer of its own next to it.
set slew_limit 0.150
set slow_pins {}
foreach pin [concat [sta::all_registers -clock_pins] [lmap entry $::sram_clock_pins { sta::find_pin [join [lrange $entry 0 1] /] }]] {
  if { [get_property $pin slew_max] > $slew_limit } {
    dict lappend slow_pins [get_nets -of_objects $pin] $pin
  }
}
dict for {net pins} $slow_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set index [incr ::branch_count]
  insert_buffer -net $net -load_pins $pins -buffer_cell [$::branch_master getName] \
    -buffer_name clock_pin_buffer_$index -net_name clock_pin_$index -location [list [mean $xs] [mean $ys]]
  puts "clock pin slew: [llength $pins] pins of [get_full_name $net] buffered"
}
estimate_parasitics -placement

report_clock_trees
report_mode "func after the tree"
repair_timing_helper
report_mode "func after repair"

# In the test modes rst_tst_n reaches every register through the reset muxes,
# bounded by a max delay, and the placed reset tree of small buffers misses it.
# Those paths are the same in both test modes, so shift alone repairs setup.
# No later stage repairs a test mode, so the margin covers routing.
read_mode $::env(ADM_SHIFT_SDC)
report_mode "shift before repair"
repair_timing_helper -setup -setup_margin 0.5
repair_timing_helper -hold
report_mode "shift after repair"

read_mode $::env(ADM_CAPTURE_SDC)
report_mode "capture before repair"
repair_timing_helper -hold
report_mode "capture after repair"

read_mode $::env(ADM_FUNC_SDC)
repair_timing_helper -setup
report_mode "func after the last setup repair"

# sram input slew
# The SRAM views allow 0.595 ns of input slew at the slow corner and 0.38 ns at
# the fast one. repair_design leaves inputs whose only driver size is too weak
# for the wire, so every input above 0.4 ns at the slow corner gets a buffer
# next to its pin.
set sram_inputs 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [get_property $pin slew_max] <= 0.4 } {
      continue
    }
    set box [$iterm getBBox]
    set index [incr ::branch_count]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -buffer_name sram_input_buffer_$index -net_name sram_input_$index \
      -location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    incr sram_inputs
  }
}
puts "sram input slew: $sram_inputs pins buffered"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_trees
