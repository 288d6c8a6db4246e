# setup repair that moves no cell: for an ECO on a frozen database
# (flow/eco.tcl with ECO_LOCKED). Sourced in a session that has the design,
# its constraints and the sign-off parasitics loaded.
#
# Each path that misses the margin gets buffers after its slowest stages, a
# buffer next to the stage's output pin that takes the whole net, until the
# gains expected cover the miss. The gains are estimated once, before any
# buffer goes in: once a net is split, its extracted wire no longer matches
# its pins, and timing it again would mislead (a trial that timed each round
# anew put two buffers on one pin and made an SRAM input 0.17 ns worse).
# The sign-off extraction after the route is the judge.
#
# A net of the start that a new cell taps (a register read by the new read
# mux, say) carries the new loads and their wire on the old paths too. Where
# such a net lies on a path that misses, the new loads go behind a buffer of
# their own next to the driver, so that the old path sees about the load it
# had before the ECO. The names of the new cells come from ECO_NEW_CELLS.

# a buffer_4 next to the driver: the driver then sees one input and a few
# microns of wire, the buffer the net; both together take about this long
set eco_setup_buffered_stage 0.45
set eco_setup_min_gain 0.1

# the stage delay of each output pin on a path: its arrival less that of the
# input pin before it
proc eco_setup_stages { path } {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && ![$pin is_top_level_port] && [get_property $pin direction] == "output" } {
      lappend stages [list $pin [expr { $arrival - $previous }]]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# output pins on a path whose nets have loads among the new cells, other than
# the next pin of the path: {pin {loads}}
proc eco_setup_taps { path new_cells } {
  set taps {}
  set points [get_property $path points]
  for { set index 0 } { $index < [llength $points] } { incr index } {
    set pin [get_property [lindex $points $index] pin]
    if { [$pin is_top_level_port] || [get_property $pin direction] != "output" } {
      continue
    }
    set next ""
    if { $index + 1 < [llength $points] } {
      set next [get_full_name [get_property [lindex $points [expr { $index + 1 }]] pin]]
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set inst [[sta::sta_to_db_pin $load] getInst]
      if { [dict exists $new_cells [$inst getName]] && [get_full_name $load] != $next } {
        lappend loads $load
      }
    }
    if { [llength $loads] } {
      lappend taps [list $pin $loads]
    }
  }
  return $taps
}

# usage: eco_setup_repair margin name_proc new_cells; name_proc gives the
# number of the next added cell (next_added of flow/eco.tcl), new_cells is a
# dict of the names of the ECO's cells. Returns the buffers added.
proc eco_setup_repair { margin name_proc new_cells } {
  set chosen {}
  set isolated {}
  # up to 20 paths an endpoint: a mux deep in new gates has a path through
  # each of its branches, and one pass that took only the worst path of each
  # endpoint left the next branch missing (run slip8)
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 20 \
               -unique_paths_to_endpoint -sort_by_slack]
  set endpoints [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
  puts "eco: [llength $endpoints] endpoints miss setup by the margin of $margin ns, [llength $paths] paths"
  foreach path $paths {
    set need [expr { $margin - [get_property $path slack] }]
    set endpoint [get_full_name [get_property $path endpoint]]
    # a path of the start alone gets its own load back first; the gain is not
    # counted
    set old_path 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { ![$pin is_top_level_port] && [dict exists $new_cells [[[sta::sta_to_db_pin $pin] getInst] getName]] } {
        set old_path 0
      }
    }
    if { $old_path } {
      foreach tap [eco_setup_taps $path $new_cells] {
        lassign $tap pin loads
        set name [get_full_name $pin]
        if { ![dict exists $isolated $name] } {
          dict set isolated $name [lmap load $loads { get_full_name $load }]
          puts "eco: setup [format %.3f [get_property $path slack]] ns at $endpoint: [llength $loads] new loads of $name behind a buffer"
        }
      }
    }
    # gains of pins chosen for earlier paths count here too
    foreach stage [eco_setup_stages $path] {
      lassign $stage pin delay
      set name [get_full_name $pin]
      if { [dict exists $chosen $name] } {
        set need [expr { $need - [dict get $chosen $name] }]
      }
    }
    foreach stage [eco_setup_stages $path] {
      if { $need <= 0 } {
        break
      }
      lassign $stage pin delay
      set name [get_full_name $pin]
      set gain [expr { $delay - $::eco_setup_buffered_stage }]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { [dict exists $chosen $name] || $gain < $::eco_setup_min_gain || [regexp {^sg13g2_buf_(8|16)$} $master]
           || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        continue
      }
      dict set chosen $name $gain
      set need [expr { $need - $gain }]
      puts "eco: setup [format %.3f [get_property $path slack]] ns at $endpoint: buffer after $name\
        ($master, stage [format %.3f $delay] ns)"
    }
    if { $need > 0 } {
      puts "eco: setup at $endpoint short by [format %.3f $need] ns after the buffers chosen"
    }
  }
  dict for {name loads} $isolated {
    set pin [sta::find_pin $name]
    set number [$name_proc eco_setup]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [lmap load $loads { sta::find_pin $load }] \
      -buffer_cell sg13g2_buf_2 -buffer_name eco_setup_$number -net_name eco_setup_$number -location [pin_center $pin]
  }
  foreach name [dict keys $chosen] {
    set pin [sta::find_pin $name]
    set number [$name_proc eco_setup]
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 -buffer_name eco_setup_$number \
      -net_name eco_setup_$number -location [pin_center $pin]
  }
  return [expr { [dict size $isolated] + [dict size $chosen] }]
}
