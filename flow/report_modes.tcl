# Timing of a database in every mode at one corner, one corner a session as
# sign-off reads it.
# usage: REPORT_ODB=<odb> REPORT_CORNER=slow|fast|typ [REPORT_SPEF=<spef>|extract] \
#   openroad -no_init -exit flow/report_modes.tcl
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir flow clock_latency.tcl]

set corner $::env(REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
lassign [dict get $corners $corner] cells suffix
define_corners $corner
read_liberty -corner $corner $platform/lib/$cells.lib
foreach sram $srams {
  read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$suffix.lib
}
read_db $::env(REPORT_ODB)
source $project_dir/flow/rc.tcl

# a routed database without its SPEF is extracted once
if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) == "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set ::env(REPORT_SPEF) [file join [pwd] report_$corner.spef]
  write_spef $::env(REPORT_SPEF)
}

proc load_parasitics { } {
  if { [info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) != "" } {
    read_spef $::env(REPORT_SPEF)
  } elseif { [grt::have_routes] } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set ::clock_tree_built 1
set modes {func shift capture}
if { [info exists ::env(REPORT_MODES)] } {
  set modes $::env(REPORT_MODES)
}
foreach mode $modes {
  sta::clear_sta
  if { [info exists ::clock_arrival::referenced] } {
    set ::clock_arrival::referenced {}
  }
  load_parasitics
  cd $project_dir
  read_sdc constraints/$mode.sdc
  puts "\n=== $mode at $corner"
  if { $corner == "typ" } {
    # clock-pin slew against the sign-off limit
    set worst 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if { $slew > 0.150 } {
        incr count
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        puts [format "clock pin slew: %.3f ns at %s from %s" $slew [get_full_name $pin] [get_full_name $driver]]
      }
    }
    puts [format "clock pin slew: worst %.3f ns at %s, %d pins over 0.150" $worst $worst_pin $count]
    continue
  }
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  if { $mode == "func" } {
    report_clock_trees
  }
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
