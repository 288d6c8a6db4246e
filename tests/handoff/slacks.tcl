# worst setup and hold slack of every compared port
foreach {clock inputs outputs} $ports {
  set_input_delay 0.0 -clock $clock [get_ports $inputs]
  set_output_delay 0.0 -clock $clock [get_ports $outputs]
}
set stream [open $::env(CHECK_OUT) w]
foreach {clock inputs outputs} $ports {
  foreach {direction patterns} [list from $inputs to $outputs] {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set row [list $name $clock]
      foreach delay {max min} {
        set path [find_timing_paths -$direction $port -path_delay $delay]
        if { $path == {} } {
          lappend row -
        } else {
          lappend row [format "%.4f" [get_property $path slack]]
        }
      }
      puts $stream [join $row \t]
    }
  }
}
close $stream
