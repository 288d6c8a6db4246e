# usage: CHECK_LEF=<lef> CHECK_LIB=<lib> CHECK_LIB_EARLY=<lib> CHECK_WRAPPER=<v> CHECK_MODE=func|shift \
#   CHECK_OUT=<tsv> openroad -no_init -exit tests/handoff/wrapper_ports.tcl
# The late view serves the maximum analysis and the early view the minimum one.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)
read_liberty -max $::env(CHECK_LIB)
read_liberty -min $::env(CHECK_LIB_EARLY)
read_verilog $::env(CHECK_WRAPPER)
link_design adm_wrapper

source [file join [file dirname [info script]] probe.tcl]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] slacks.tcl]
