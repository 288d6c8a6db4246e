# usage: CHECK_ODB=<odb> CHECK_SPEF=<spef> CHECK_OUT=<lib> openroad -no_init -exit tests/handoff/stock_view.tcl
# The fast func view as the stock abstract step writes it: from the mode's SDC
# as it stands, with its driving cell and port load.
set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
cd $project_dir
read_sdc constraints/func.sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name adm_func_fast -cell_name adm $::env(CHECK_OUT)
