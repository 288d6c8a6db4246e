read_db $::env(SCAN_ODB)
read_liberty $::env(SLOW_LIB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports tst_se]

# latest arrival of either edge at any load of tst_se
set delay 0.0
set load ""
foreach edge {rise fall} {
  foreach path [find_timing_paths -${edge}_from [get_ports tst_se] -unconstrained -path_delay max] {
    set point [lindex [get_property $path points] end]
    if { [get_property $point arrival] > $delay } {
      set delay [get_property $point arrival]
      set load [get_full_name [get_property $point pin]]
    }
  }
}
if { $load == "" } {
  utl::error FLW 910 "scan capture: tst_se reaches no load"
}
puts [format "scan capture: tst_se delay %.3f ns at the slow corner, to %s" $delay $load]

set header [open $::env(SE_DELAY_HEADER) w]
puts $header [format "localparam real SE_DELAY = %.3f;" $delay]
close $header
