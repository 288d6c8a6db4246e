# die and core, fixed at RTL freeze
#
# The frozen netlist has 996,153 um2 of cells (scan flops, no buffers) and
# 849,245 um2 of SRAM. At 52% of the free core they need 3,548,842 um2. The
# keep-out is a quarter of the width by a third of the height, and the supply
# buses take 41.58 um at the north and south edges, so at an aspect of 1.4 the
# die comes to 2,397.60 x 1,712.34 um (4,995 sites by 453 rows, 4,105,506 um2)
# with 3,562,656 um2 of free core, 51.8% used. The outline is stated here, not
# derived again from each netlist.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set site_width 0.48
set row_height 3.78
set width 2397.60
set height 1712.34

# margins: 20 sites east and west, 11 rows for the buses north and south
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 11 * $row_height }]

# keep-out: a quarter of the width by a third of the height, snapped to sites and rows
set keepout_x [expr { $width - round($width / 4.0 / $site_width) * $site_width }]
set keepout_y [expr { $height - round($height / 3.0 / $row_height) * $row_height }]

set core_x1 [expr { $width - $margin_x }]
set core_y1 [expr { $height - $margin_y }]
set free [expr { ($core_x1 - $margin_x) * ($core_y1 - $margin_y) - ($core_x1 - $keepout_x) * ($core_y1 - $keepout_y) }]
puts [format "floorplan: die %.2f x %.2f um, free core %.0f um2" $width $height $free]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_x1 $core_y1]

# pll keep-out
odb::dbBlockage_create $block [expr { round($keepout_x * $dbu) }] [expr { round($keepout_y * $dbu) }] \
  [expr { round($width * $dbu) }] [expr { round($height * $dbu) }]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr { round($keepout_x * $dbu) }] [expr { round($keepout_y * $dbu) }] \
    [expr { round($width * $dbu) }] [expr { round($height * $dbu) }]
}
