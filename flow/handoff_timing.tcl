# usage: HANDOFF_ODB=<odb> HANDOFF_PARASITICS=<folder of CORNER.spef> HANDOFF_MODE=func|shift|capture \
#   HANDOFF_CORNER=slow|typ|fast HANDOFF_DIR=<folder> openroad -no_init -exit flow/handoff_timing.tcl
# One mode at one corner a session: with several corners loaded, write_timing_model
# gives the fast view the slow corner's clock-to-output.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_DIR)]
set name ${mode}_$corner
file mkdir $out/work/$name/constraints

# libraries
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cells suffix parasitics
set spef [file normalize $::env(HANDOFF_PARASITICS)/$parasitics.spef]
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$suffix.lib
}

read_db $::env(HANDOFF_ODB)
read_spef $spef

# The constraints are read from a copy without the port environment, because
# write_timing_model counts the clock port's driving cell into every arc and the
# port load into every load table. Loads set later do not reach parasitics that
# the timer has already reduced.
foreach file {func.sdc shift.sdc capture.sdc common.tcl} {
  set source [open $project_dir/constraints/$file]
  set copy [open $out/work/$name/constraints/$file w]
  foreach line [split [read $source] \n] {
    if { ![string match set_driving_cell* $line] && ![string match set_load* $line] } {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set ::clock_tree_built 1
cd $out/work/$name
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp -digits 4 $out/work/$name/full.sdc

# clock arrival at each reference pin of the port budgets, for the port view
# (the port view takes off the clock's edge time)
set stream [open $out/work/$name/full.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $stream]]]
close $stream
set arrivals [open $out/work/$name/arrivals.tsv w]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference - pin_name
  set pin [get_pins $pin_name]
  puts $arrivals [join [list $pin_name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $arrivals

set_clock_latency -source 0 [all_clocks]
if { $mode == "capture" } {
  exit
}
write_timing_model -library_name adm_$name -cell_name adm $out/work/$name/model.lib

# The arrival of a port's earliest and latest path, at each load of the probe.
# A Liberty arc holds one clock-to-output table, and write_timing_model fills it
# from the latest path. The earliest comes sooner on the same cells, since the
# late and the early analysis carry different slews out of the clock muxes
# (0.112 against 0.079 ns at the slow corner on run c2, 17 ps of arrival), so a
# view's hold at the top would be optimistic. Each view therefore comes with an early library of
# the same cell (flow/handoff_lib.py), for a timer's minimum analysis.
proc port_arrivals { path_delay clock port edge } {
  set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -unconstrained -path_delay $path_delay]
  if { $paths == {} } {
    return {}
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}
proc early_probe { spef mode load } {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_spef $spef
  read_sdc constraints/$mode.sdc
  set_clock_latency -source 0 [all_clocks]
  # write_timing_model leaves the on-chip derate out, and so do the early arcs
  foreach delay {-cell_delay -net_delay} {
    set_timing_derate -early $delay 1.0
    set_timing_derate -late $delay 1.0
  }
  set_load $load [all_outputs]
}
set probe_loads {0.00000 0.00100 0.02340 0.06480 0.18000 0.30000}
if { $mode == "func" } {
  set early [open $out/work/$name/early.tsv w]
  foreach load $probe_loads {
    early_probe $spef $mode $load
    foreach port [all_outputs] {
      foreach clock [all_clocks] {
        set row [list [get_full_name $port] [get_full_name $clock] $load]
        foreach edge {rise fall} {
          foreach path_delay {max min} {
            lappend row [port_arrivals $path_delay [get_full_name $clock] $port $edge]
          }
          lappend row [get_property $port slew_max_$edge] [get_property $port slew_min_$edge]
        }
        if { [lsearch -exact $row {}] < 0 } {
          puts $early [join $row \t]
        }
      }
    }
  }
  close $early
  exit
}

# the tester's wait after a tst_se change: its latest arrival at any load
sta::clear_sta
set ::clock_arrival::referenced {}
read_spef $spef
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports tst_se]
set delay 0.0
foreach edge {rise fall} {
  foreach path [find_timing_paths -${edge}_from [get_ports tst_se] -unconstrained -path_delay max] {
    set point [lindex [get_property $path points] end]
    if { [get_property $point arrival] > $delay } {
      set delay [get_property $point arrival]
      set farthest [get_full_name [get_property $point pin]]
    }
  }
}
set stream [open $out/work/$name/tst_se.tsv w]
puts $stream [join [list $corner [format %.3f $delay] $farthest] \t]
close $stream

# write_timing_model gives the scan ports no arcs, because their clocks are
# generated inside the block. Their arcs are measured here instead, with zero
# delays at the ports against clk_tst: setup against the clk_tst edge that
# makes the shift edge, clock to output from it.
# Each load needs a fresh timer: a load set after the delays were found does not
# reach the parasitics that the timer has already reduced.
proc scan_probe { spef load } {
  sta::clear_sta
  set ::clock_arrival::referenced {}
  read_spef $spef
  create_clock -name clk_tst -period 10.0 [get_ports clk_tst]
  set shift_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
  foreach group {0 1 2 3} {
    create_generated_clock -name shift_clk$group -source [get_ports clk_tst] -master_clock clk_tst \
      -edges [lindex $shift_edges $group] [get_pins u_clk_rst.u_sflop$group.u_cell/Q]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 1 [get_ports {tst_mode tst_se}]
  set_case_analysis 0 [get_ports {clk_core clk_up clk_dn}]
  set_input_delay 0.0 -clock clk_tst [get_ports tst_si*]
  set_output_delay 0.0 -clock clk_tst [get_ports tst_so*]
  set_load $load [get_ports tst_so*]
}

set period 10.0
set loads {0.00100 0.02340 0.03900 0.06480 0.10800 0.18000 0.30000}
set arcs [open $out/work/$name/scan_arcs.tsv w]
foreach load $loads {
  scan_probe $spef $load
  if { $load == [lindex $loads 0] } {
    foreach port [get_ports tst_si*] {
      set row [list [get_full_name $port] constraint]
      foreach edge {rise fall} {
        lappend row [format %.5f [expr { $period - [get_property [find_timing_paths -${edge}_from $port -path_delay max] slack] }]]
        lappend row [format %.5f [expr { -[get_property [find_timing_paths -${edge}_from $port -path_delay min] slack] }]]
      }
      puts $arcs [join $row \t]
    }
  }
  foreach port [get_ports tst_so*] {
    set row [list [get_full_name $port] $load]
    foreach edge {rise fall} {
      lappend row [format %.5f [expr { $period - [get_property [find_timing_paths -${edge}_to $port -path_delay max] slack] }]]
      lappend row [format %.5f [get_property $port slew_max_$edge]]
    }
    # the earliest clock to output and its slew, for the early library
    foreach edge {rise fall} {
      lappend row [format %.5f [get_property [find_timing_paths -${edge}_to $port -path_delay min] slack]]
      lappend row [format %.5f [get_property $port slew_min_$edge]]
    }
    puts $arcs [join $row \t]
  }
}
close $arcs
