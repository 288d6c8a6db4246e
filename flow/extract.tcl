# parasitics of a routed database as sign-off extracts them: the kit's rules
# and via resistances
# usage: EXTRACT_ODB=<odb> EXTRACT_SPEF=<spef> openroad -exit flow/extract.tcl
# extract_parasitics drops the router's patches from the wires it reads, so it
# runs in a session of its own that writes no database.
read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
