# usage: CHECK_ODB=<odb> CHECK_SPEF=<spef> CHECK_CORNER=slow|fast CHECK_MODE=func|shift \
#   CHECK_OUT=<tsv> openroad -no_init -exit tests/handoff/block_ports.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $::env(CHECK_CORNER)] cells suffix
read_liberty $platform/lib/$cells.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$suffix.lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

source [file join [file dirname [info script]] probe.tcl]
if { $mode == "shift" } {
  set shift_edges {{1 5 9} {3 7 11} {5 9 13} {7 11 15}}
  foreach group {0 1 2 3} {
    create_generated_clock -name shift_clk$group -source [get_ports clk_tst] -master_clock clk_tst \
      -edges [lindex $shift_edges $group] [get_pins u_clk_rst.u_sflop$group.u_cell/Q]
  }
}
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] slacks.tcl]
