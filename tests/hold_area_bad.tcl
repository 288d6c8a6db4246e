# copy of a database with unplaced cells named as hold cells of one stage,
# 12% of the standard-cell area, on which tests/hold_area.tcl must fail
# usage: HOLD_DB=<odb> BAD_DB=<odb> BAD_NAME=<hold|eco_hold_> openroad -no_init -exit tests/hold_area_bad.tcl
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set name $::env(BAD_NAME)

set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE" && ![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
  }
}
set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
set count [expr {int(ceil(0.12 * $cell_area / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master $name[expr {900000 + $index}]
}
puts "hold_area_bad: $count sg13g2_buf_16 added as $name<N>"
write_db $::env(BAD_DB)
