# last repairs on the routed database, then an incremental route of what changed
# usage: ECO_IN=<odb> ECO_SPEF=<spef of ECO_IN> ECO_OUT=<odb> openroad -exit -threads N flow/eco.tcl
# The database is timed as sign-off times it: parasitics of each corner from
# flow/extract.tcl, the func constraints (ECO_SDC for a test mode's list of
# hold misses), every corner. Only pins that miss get a cell, so the rest of
# the routing stays as it was.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set work [file rootname $::env(ECO_OUT)]

# corners
define_corners slow typ fast
foreach {corner cells suffix} {
  slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_lib/${sram}_$suffix.lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $project_dir/flow/rc.tcl

set ::clock_tree_built 1
set mode_sdc [expr { [info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/func.sdc" }]
set here [pwd]
cd $project_dir
read_sdc $mode_sdc
cd $here
foreach corner {slow typ fast} {
  read_spef -corner $corner "[file rootname $::env(ECO_SPEF)]_$corner.spef"
}

proc pin_center { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]]
}

# the ECO's cells (ECO_NEW_CELLS), and input pins on their nets whose slew
# is over 2.25 ns, 90% of sign-off's limit of 2.507 ns: the nets routed again
# can only get longer, and a reset gate that the patch copied reached
# 2.694 ns at sign-off of run slip8. The liberty views give no limit on
# input pins, so the pins are read one by one.
set eco_cells {}
if { [info exists ::env(ECO_NEW_CELLS)] } {
  foreach file $::env(ECO_NEW_CELLS) {
    set in [open $file]
    foreach name [split [string trim [read $in]] "\n"] {
      dict set eco_cells $name 1
    }
    close $in
  }
}
proc eco_slow_pins {} {
  set names {}
  set seen {}
  foreach name [dict keys $::eco_cells] {
    set inst [$::block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set pin [sta::find_pin $pin_name]
        if { $pin != "NULL" && [get_property $pin slew_max] > 2.25 } {
          lappend names [get_full_name $pin]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# A net that has the name of a cell stops the scan simulations (Verilator:
# "Instance has the same name as variable"); insert_buffer gave the new net of
# a buffer at a driver the name of an older cell in run slip8. With
# ECO_LOCKED such nets are renamed at the start and before the database is
# written.
proc eco_unique_net_names {} {
  set renamed 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$::block findInst $name] == "NULL" } {
      continue
    }
    set index 1
    while { [$::block findNet ${name}_n$index] != "NULL" || [$::block findInst ${name}_n$index] != "NULL" } {
      incr index
    }
    $net rename ${name}_n$index
    incr renamed
  }
  puts "eco: $renamed nets renamed that had the name of a cell"
}
if { [info exists ::env(ECO_LOCKED)] && ![info exists ::env(ECO_HOLD_OUT)] } {
  eco_unique_net_names
}

# misses
set hold_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0.03 -group_path_count 500 -endpoint_path_count 1] {
  lappend hold_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] 10.0]
}

# The test modes' hold misses are listed by sessions of their own, each with
# the endpoint's setup slack in its mode, and repaired here with the others.
if { [info exists ::env(ECO_HOLD_OUT)] } {
  set out [open $::env(ECO_HOLD_OUT) w]
  foreach end $hold_ends {
    set pin [sta::find_pin [lindex $end 0]]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    puts $out [list [lindex $end 0] [lindex $end 1] $setup]
  }
  close $out
  puts "eco: [llength $hold_ends] hold endpoints in $mode_sdc"
  # with ECO_LOCKED, slews over 90% of the limit in this mode too: a reset
  # gate that the patch copied reached 2.694 ns in shift and capture mode
  # only (sign-off of run slip8)
  if { [info exists ::env(ECO_LOCKED)] && [info exists ::env(ECO_SLEW_OUT)] } {
    set out [open $::env(ECO_SLEW_OUT) w]
    puts $out [join [eco_slow_pins] "\n"]
    close $out
  }
  exit
}
if { [info exists ::env(ECO_HOLD_LISTS)] } {
  foreach file $::env(ECO_HOLD_LISTS) {
    set in [open $file]
    foreach end [split [string trim [read $in]] "\n"] {
      if { $end != "" } {
        lappend hold_ends $end
      }
    }
    close $in
  }
}
set slew_pins {}
set cap_pins {}
foreach scene {slow typ fast} {
  with_output_to_variable checks { report_check_types -scenes $scene -max_slew -max_capacitance -violators }
  set section ""
  foreach line [split $checks "\n"] {
    if { [regexp {^max (slew|capacitance)} $line -> kind] } {
      set section $kind
    } elseif { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      if { $section == "slew" && $name ni $slew_pins } {
        lappend slew_pins $name
      } elseif { $section == "capacitance" && $name ni $cap_pins } {
        lappend cap_pins $name
      }
    }
  }
}

# A logic gate that drives a long net gets a buffer next to it that takes the
# net, where the slow corner's slew at its output or a load is within 10% of
# sign-off's 2.507 ns (2.25 ns), because sign-off takes 1.12 times the
# extracted capacitance there (run c6: an o21ai_1 over 460 um at 2.69 ns)
set weak_nets {}
if { ![info exists ::env(ECO_LOCKED)] } {
  set_max_transition 2.25 [current_design]
  with_output_to_variable checks { report_check_types -scenes slow -max_slew -violators }
  set_max_transition 10.0 [current_design]
  foreach line [split $checks "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || [get_property $pin is_clock] } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $drivers] != 1 || [get_full_name $net] in $weak_nets } {
      continue
    }
    set driver_inst [[sta::sta_to_db_pin [lindex $drivers 0]] getInst]
    if { [$driver_inst getMaster] == "NULL" || [[$driver_inst getMaster] isBlock]
         || [regexp {^sg13g2_(buf|inv)_} [[$driver_inst getMaster] getName]] } {
      continue
    }
    lappend weak_nets [get_full_name $net]
  }
  puts "eco: [llength $weak_nets] nets of a logic gate within 10% of the slew limit"
}

# with ECO_LOCKED, the ECO's slow pins in this mode and in the test modes
if { [info exists ::env(ECO_LOCKED)] } {
  set slow [eco_slow_pins]
  if { [info exists ::env(ECO_SLEW_LISTS)] } {
    foreach file $::env(ECO_SLEW_LISTS) {
      set in [open $file]
      lappend slow {*}[split [string trim [read $in]] "\n"]
      close $in
    }
  }
  foreach name [lsort -unique $slow] {
    if { $name != "" && $name ni $slew_pins } {
      lappend slew_pins $name
    }
  }
  puts "eco: [llength [lsort -unique $slow]] pins of the ECO's nets over 2.25 ns"
}

# SRAM inputs within 0.1 ns of the slow corner's 0.6 ns count as misses too,
# because the nets routed again can only get longer
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if { ![get_property $pin is_clock] && [get_property $pin slew_max] > 0.5 && $name ni $slew_pins } {
      lappend slew_pins $name
    }
  }
}

# loads within 10% of the limits: 300 fF on a cell output, 64 fF on an SRAM's
foreach net [get_nets *] {
  set load [$net capacitance [sta::cmd_scene] max]
  if { $load < 5.5e-14 } {
    continue
  }
  if { [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
    set strong [regexp {^sg13g2_(buf|inv)_(8|16)$} [$master getName]]
    if { ([$master isBlock] || ($load > 2.7e-13 && !$strong)) && ![get_property $driver is_clock]
         && [get_full_name $driver] ni $cap_pins } {
      lappend cap_pins [get_full_name $driver]
    }
  }
}

# fanout: with ECO_LOCKED, a data net of more than 8 loads whose driver is a
# cell of the ECO (a gate that the patch copies with all its loads, or a load
# buffer of an earlier pass that took a whole net); sign-off of run slip8
# found 5 such drivers, up to 21 loads
set fanout_nets {}
if { [info exists ::env(ECO_LOCKED)] } {
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { [llength $loads] <= 8 || $driver == "" } {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if { ![dict exists $eco_cells $driver_name] && ![string match "eco_*" $driver_name] } {
      continue
    }
    set sta_pin [sta::find_pin "$driver_name/[[$driver getMTerm] getName]"]
    if { $sta_pin == "NULL" || [get_property $sta_pin is_clock] } {
      continue
    }
    if { [llength $loads] > 64 } {
      puts "eco: fanout of [$net getName] ([llength $loads] loads) left"
      continue
    }
    lappend fanout_nets [list $net $loads]
  }
}

puts "eco: [llength $hold_ends] hold endpoints, [llength $slew_pins] slew pins, [llength $cap_pins] capacitance pins, [llength $fanout_nets] nets over the fanout limit"
if { [info exists ::env(ECO_LIST_ONLY)] } {
  puts "eco: slew at $slew_pins"
  puts "eco: capacitance at $cap_pins"
  exit
}

# with ECO_LOCKED and nothing to repair, the database goes on as it came
if { [info exists ::env(ECO_LOCKED)] && [llength $hold_ends] == 0 && [llength $slew_pins] == 0
     && [llength $cap_pins] == 0 && [llength $fanout_nets] == 0
     && [llength [find_timing_paths -path_delay max -slack_max 0.1]] == 0 } {
  puts "eco: nothing to repair"
  write_db $::env(ECO_OUT)
  exit
}

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project_dir/flow/fastroute.tcl
global_route -start_incremental
remove_fillers
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set places_before {}
set masters_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set added 0

# names of new cells and nets, past any that an earlier ECO left
set inserted 0
proc next_added { prefix } {
  incr ::inserted
  incr ::added
  while { [$::block findInst ${prefix}_$::added] != "NULL" || [$::block findNet ${prefix}_$::added] != "NULL" } {
    incr ::added
  }
  return $::added
}

# setup
# Cells on the paths that miss are sized up on the sign-off parasitics. No
# buffer is added and no pin swapped, because a new or rewired net has no
# extracted wire to be timed with.
# With ECO_LOCKED no cell of the start may move: a cell keeps a larger size
# only where it fits at its own place, and paths that still miss get buffers
# after their slowest stages (flow/eco_setup.tcl).
report_worst_slack -max
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -skip_size_down -skip_last_gasp -repair_tns 100
if { [info exists ::env(ECO_LOCKED)] } {
  # the cells beside each place, by row
  set row_cells {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "NONE" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set core [$block getCoreArea]
  set kept 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] || [dict get $masters_before $name] == [[$inst getMaster] getName] } {
      continue
    }
    set box [$inst getBBox]
    set fits [expr { [$box xMax] <= [$core xMax] }]
    foreach other [dict get $row_cells [$box yMin]] {
      lassign $other x0 x1 neighbour
      if { $neighbour != $inst && $x0 < [$box xMax] && $x1 > [$box xMin] } {
        set fits 0
        break
      }
    }
    if { $fits } {
      incr kept
    } else {
      replace_cell [sta::find_instance $name] [dict get $masters_before $name]
      incr undone
    }
  }
  puts "eco: $kept cells sized up in place, $undone sizes undone for want of room"
  report_worst_slack -max
  source $project_dir/flow/eco_setup.tcl
  set new_cells {}
  if { [info exists ::env(ECO_NEW_CELLS)] } {
    foreach file $::env(ECO_NEW_CELLS) {
      set in [open $file]
      foreach name [split [string trim [read $in]] "\n"] {
        dict set new_cells $name 1
      }
      close $in
    }
  }
  puts "eco: [eco_setup_repair 0.1 next_added $new_cells] setup buffers"
} else {
  report_worst_slack -max
}

# hold
# A delay cell at the pin, one for each 0.25 ns short at the fast corner,
# where setup has a nanosecond to spare.
set hold_done {}
foreach end [lsort -real -index 1 $hold_ends] {
  lassign $end name slack mode_setup
  if { $name in $hold_done } {
    continue
  }
  lappend hold_done $name
  set pin [sta::find_pin $name]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  if { $setup < 1.0 || $mode_setup < 1.0 } {
    puts "eco: hold at $name ($slack ns) left, setup slack $setup ns, $mode_setup ns in its mode"
    continue
  }
  set count [expr { int(ceil((0.05 - $slack) / 0.25)) }]
  for { set step 0 } { $step < $count } { incr step } {
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name eco_hold_[next_added eco_hold] -net_name eco_hold_$added -location [pin_center $pin]
  }
  puts "eco: hold at $name ($slack ns), $count delay cells"
}

# slew at an input: a large driver where the driver is a buffer or inverter,
# and a buffer next to the pin where the pin is an SRAM's or, with
# ECO_LOCKED, any pin
set resized {}
set slew_nets {}
set fanout_names [lmap entry $fanout_nets { [lindex $entry 0] getName }]
foreach name $slew_pins {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || [get_property $pin direction] != "input" } {
    puts "eco: slew at $name left"
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && [get_full_name $inst] ni $resized
         && ![info exists ::env(ECO_LOCKED)] } {
      replace_cell $inst sg13g2_${kind}_16
      lappend resized [get_full_name $inst]
    }
  }
  if { [info exists ::env(ECO_LOCKED)] && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    # with ECO_LOCKED a weak driver of a long net (a copied gate) gets a
    # buffer next to it that takes the whole net, since one at the pin would
    # see the same slow edge; a net split for fanout below is left to that
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set net_name [get_full_name $net]
    if { [llength $drivers] != 1 || $net_name in $slew_nets || $net_name in $fanout_names } {
      continue
    }
    lappend slew_nets $net_name
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
      -buffer_name eco_slew_[next_added eco_slew] -net_name eco_slew_$added -location [pin_center [lindex $drivers 0]]
  } elseif { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [info exists ::env(ECO_LOCKED)] } {
    insert_buffer -net $net -load_pins $pin -buffer_cell sg13g2_buf_4 \
      -buffer_name eco_slew_[next_added eco_slew] -net_name eco_slew_$added -location [pin_center $pin]
  }
}

# the logic gates' long nets
foreach net_name $weak_nets {
  set net [get_nets $net_name]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  insert_buffer -net $net -buffer_cell sg13g2_buf_4 \
    -buffer_name eco_slew_[next_added eco_slew] -net_name eco_slew_$added -location [pin_center $driver]
}

# capacitance at an output: a buffer or inverter is made large, any other
# driver, and with ECO_LOCKED every driver, gets a buffer next to it that takes
# the whole net
foreach name $cap_pins {
  set pin [sta::find_pin $name]
  if { $pin == "NULL" || [get_property $pin direction] != "output" } {
    puts "eco: capacitance at $name left"
    continue
  }
  # a net split for fanout below gets its load divided there
  if { [get_full_name [get_nets -of_objects $pin]] in $fanout_names } {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} [get_property $inst ref_name] -> kind] && ![info exists ::env(ECO_LOCKED)] } {
    if { [get_full_name $inst] ni $resized } {
      replace_cell $inst sg13g2_${kind}_16
      lappend resized [get_full_name $inst]
    }
    continue
  }
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
    -buffer_name eco_load_[next_added eco_load] -net_name eco_load_$added -location [pin_center $pin]
}
# fanout: the nets listed above have their loads split by place into groups
# of at most 8, each behind a buffer at the group's centre
if { [info exists ::env(ECO_LOCKED)] } {
  foreach entry $fanout_nets {
    lassign $entry net loads
    # order the loads along the longer side of their box, then cut in groups
    set places [lmap iterm $loads { lassign [$iterm getAvgXY] ok x y; list $iterm $x $y }]
    set xs [lmap place $places { lindex $place 1 }]
    set ys [lmap place $places { lindex $place 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set places [lsort -integer -index $axis $places]
    set groups [expr { int(ceil([llength $places] / 8.0)) }]
    set size [expr { int(ceil([llength $places] / double($groups))) }]
    for { set first 0 } { $first < [llength $places] } { incr first $size } {
      set group [lrange $places $first [expr { $first + $size - 1 }]]
      set x [expr { [tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group] / double($dbu) }]
      set y [expr { [tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / [llength $group] / double($dbu) }]
      set pins [lmap place $group { sta::find_pin "[[[lindex $place 0] getInst] getName]/[[[lindex $place 0] getMTerm] getName]" }]
      insert_buffer -net [sta::find_net [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_2 \
        -buffer_name eco_fanout_[next_added eco_fanout] -net_name eco_fanout_$added -location [list $x $y]
    }
    puts "eco: fanout of [$net getName] ([llength $loads] loads) split in $groups groups"
  }
}

# A buffer or inverter that drives an SRAM input over 0.3 ns at the slow
# corner is made an 8, because this extraction reads such pins up to 40% faster
# than sign-off does once the net has antenna diodes (run c9: 0.386 ns against
# 0.638 ns at u_tdl0's A_ADDR[5], a buf_1).
if { ![info exists ::env(ECO_LOCKED)] } {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [get_property $pin is_clock] || [get_property $pin slew_max] <= 0.3 } {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        if { [regexp {^sg13g2_(buf|inv)_(1|2|4)$} [get_property $cell ref_name] -> kind]
             && [get_full_name $cell] ni $resized } {
          replace_cell $cell sg13g2_${kind}_8
          lappend resized [get_full_name $cell]
        }
      }
    }
  }
}
puts "eco: [llength $resized] drivers resized"
puts "eco: $inserted cells added"

# sram diodes where a repair above gave a pin a net of its own
if { ![info exists ::env(ECO_LOCKED)] } {
  source $project_dir/flow/macro_diodes.tcl
  set diodes [macro_diodes eco_macro_diode]
  puts "eco: [dict get $diodes input] diodes at SRAM inputs, [dict get $diodes load] at cells that SRAM outputs drive"
}

# legal places and fill; with ECO_LOCKED, every cell of the start keeps its
# place (one sized up only where it fits there). Otherwise every antenna diode
# keeps its place while the other cells are legalized, so that no diode is
# pushed away from the pin it protects; a pin that a new diode of this stage
# no longer reaches once legalized gets another one, up to three rounds.
proc eco_legalize { start_cells } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {PLACED FIRM} } {
      continue
    }
    if { $start_cells ? [dict exists $::masters_before $name]
                     : [dict exists $::eco_diodes_placed $name] } {
      dict set locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $locked {
    $inst setPlacementStatus $status
  }
}
# diodes that stand at legal places: the start's, then each round's
proc eco_diodes_legal { } {
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
      dict set ::eco_diodes_placed [$inst getName] 1
    }
  }
}
if { [info exists ::env(ECO_LOCKED)] } {
  eco_legalize 1
} else {
  set eco_diodes_placed {}
  foreach inst [$block getInsts] {
    if { [dict exists $masters_before [$inst getName]] && [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
      dict set eco_diodes_placed [$inst getName] 1
    }
  }
  eco_legalize 0
  for { set round 0 } { $round < 3 } { incr round } {
    eco_diodes_legal
    set diodes [macro_diodes eco_macro_diode]
    set more [expr { [dict get $diodes input] + [dict get $diodes load] }]
    puts "eco: legalization round [expr { $round + 1 }]: $more pins whose diode is now over $::macro_diode_reach um away get another"
    if { $more == 0 } {
      break
    }
    eco_legalize 0
  }
  set far [llength [macro_diode_sites]]
  puts "eco: $far of $::macro_diode_pins SRAM pins without a diode within $::macro_diode_reach um, farthest diode $::macro_diode_farthest um"
}
check_placement
filler_placement $::env(FILL_CELLS)
global_connect

# A net whose pins changed, or that reaches a cell that moved or was resized,
# loses its wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]] }]
  foreach iterm [$net getITerms] {
    if { $changed } {
      break
    }
    set inst [$iterm getInst]
    if { ![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] != [$inst getLocation]
         || [dict get $masters_before [$inst getName]] != [[$inst getMaster] getName] } {
      set changed 1
    }
  }
  if { $changed && ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# With ECO_LOCKED the new cells stand where the start's wires may cross them:
# those nets are routed again too (eco/make_way.tcl).
if { [info exists ::env(ECO_LOCKED)] } {
  source [file dirname [file dirname [file normalize [info script]]]]/eco/make_way.tcl
  # new cells, and cells sized up at their places
  set added_insts [lmap inst [$block getInsts] {
    set name [$inst getName]
    if { [string match "sg13g2_fill*" [[$inst getMaster] getName]]
         || ([dict exists $masters_before $name] && [dict get $masters_before $name] == [[$inst getMaster] getName]) } {
      continue
    } else {
      set inst
    }
  }]
  set skip {}
  foreach net [$block getNets] {
    if { [$net getWire] == "NULL" } {
      dict set skip $net 1
    }
  }
  set blocking [make_way $added_insts $skip]
  puts "eco: $blocking nets that cross the new cells routed again"
  incr rerouted $blocking
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental
set route_args [list -verbose 1 -output_drc $work.drc.rpt]
if { [info exists ::env(ECO_LOCKED)] } {
  incr rerouted [detailed_route_eco $work.route.log {*}$route_args]
} else {
  detailed_route {*}$route_args
}

# antennas on the routed-again nets; the diodes need room, so the fill makes
# way (with ECO_LOCKED, the diodes alone move, and wires that cross them are
# routed again)
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  if { [info exists ::env(ECO_LOCKED)] } {
    diode_round $::env(FILL_CELLS)
    detailed_route_eco $work.route.log {*}$route_args
  } else {
    remove_fillers
    repair_antennas
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_args
  }
}
check_antennas

# gates within 10% of the antenna ratio where check_antennas sees no diffusion
# (flow/antenna_margin.tcl)
if { ![info exists ::env(ECO_LOCKED)] } {
  source $project_dir/eco/make_way.tcl
  source $project_dir/flow/antenna_margin.tcl
  set left [antenna_margin_repair $::env(FILL_CELLS) $work.route.log $route_args]
  puts "eco: antenna margin: $left gates left over $::antenna_margin_ratio"
  check_antennas
}

if { [info exists ::env(ECO_LOCKED)] } {
  eco_unique_net_names
}
write_db $::env(ECO_OUT)
