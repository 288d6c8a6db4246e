# usage: ANT_DB=final.odb ANT_OUT=folder openroad -no_init -exit tests/antenna_strict/macro_pins.tcl
# check_antennas -verbose for every net that reaches a macro's input pin, one
# report a net, for tests/antenna_strict/macro_pins.py
read_db $::env(ANT_DB)
set out $::env(ANT_OUT)
file mkdir $out
set names [open $out/nets.txt w]
set masters [open $out/masters.txt w]
set seen [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  puts $masters [[$inst getMaster] getName]
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || ![$it isInputSignal]} continue
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    regsub -all {[^A-Za-z0-9_]} $name _ file
    check_antennas -net $name -verbose -report_file $out/$file.rpt
    puts $names "$name $file.rpt"
  }
}
close $names
close $masters
puts "macro pins: [dict size $seen] nets reported"
