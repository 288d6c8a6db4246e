# usage: HANDOFF_ODB=<odb> HANDOFF_CHAINS=<scan_chains.def> HANDOFF_DIR=<folder> \
#   openroad -no_init -exit flow/handoff_abstract.tcl
set out [file normalize $::env(HANDOFF_DIR)]
file mkdir $out/work
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tool's abstract gives the pins. Its obstructions cover the keep-out too,
# so handoff_lef.py replaces them.
write_abstract_lef -bloat_occupied_layers $out/work/adm_bloated.lef

# die, keep-out and the spacing of each obstructed layer, for the LEF's own obstructions
set stream [open $out/work/outline.tsv w]
set die [$block getDieArea]
puts $stream [join [list die [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \t]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "TopMetal1" } {
    puts $stream [join [list keepout [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \t]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  puts $stream [join [list spacing $layer [expr { [[[ord::get_db_tech] findLayer $layer] getSpacing] / double($dbu) }]] \t]
}
close $stream

# every cell of the chain definitions must be in the final database
set chains [open $::env(HANDOFF_CHAINS)]
set missing 0
set count 0
foreach line [split [read $chains] \n] {
  if { [regexp {^\s+(\S+) \( IN} $line - name] } {
    incr count
    if { [$block findInst $name] == "NULL" } {
      incr missing
      if { $missing <= 5 } {
        puts "handoff: chain cell $name is not in the database"
      }
    }
  }
}
close $chains
puts "handoff: $count chain cells, $missing missing"
if { $missing } {
  exit 1
}
