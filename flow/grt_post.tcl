source [file join [file dirname [info script]] macro_diodes.tcl]

# sram diodes, after the last repair of the stage
global_route -start_incremental
set added [macro_diodes macro_diode]
puts "macro diodes: [dict get $added input] at SRAM inputs, [dict get $added load] at cells that SRAM outputs drive"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_macro_diodes.rpt
