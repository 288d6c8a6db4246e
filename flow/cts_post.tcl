source [file join [file dirname [info script]] clock_latency.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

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

# timing modes
set ::clock_tree_built 1
set ::project_dir [file dirname [file dirname [file normalize [info script]]]]

# The constraints source constraints/common.tcl from the project root. The port
# budgets' helper keeps the pins that got a reference pin across sessions, and
# would refuse the next mode's delays on the same ports, so its list is cleared
# together with the timer.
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
report_clock_trees
report_mode "func after the tree"
repair_timing_helper
report_mode "func after repair"

foreach mode {SHIFT CAPTURE} {
  read_mode $::env(ADM_${mode}_SDC)
  report_mode "[string tolower $mode] before hold repair"
  repair_timing_helper -hold
  report_mode "[string tolower $mode] after hold repair"
}

read_mode $::env(ADM_FUNC_SDC)
repair_timing_helper -setup
report_mode "func after the last setup repair"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_trees
