# usage: CHECK_ODB=good.odb BAD_ODB=bad.odb openroad -no_init -exit tests/make_bad_floorplan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# a table sram turned upside down
set sram [$block findInst u_tdl0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

# clk_core moved onto the east edge, inside the keep-out's stretch
set die [$block getDieArea]
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal3] \
  [expr { [$die xMax] - 1000 }] [expr { [$die yMax] - 50000 }] [$die xMax] [expr { [$die yMax] - 49800 }]

write_db $::env(BAD_ODB)
