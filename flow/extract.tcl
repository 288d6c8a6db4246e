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

# Sign-off's slow and fast parasitics are this extraction with the capacitance
# scaled (C_UNIT 1.12 and 0.88 PF), so the ECO stage gets the same per corner.
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set in [open $::env(EXTRACT_SPEF)]
  set out [open "[file rootname $::env(EXTRACT_SPEF)]_$corner.spef" w]
  while { [gets $in line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      puts $out "*C_UNIT $scale PF"
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}
