# die from the netlist's area, before initialize_floorplan
#
# At the estimate of 550,000 um2 of cells and 849,245 um2 of SRAM, 52% of the
# free core needs 2,690,856 um2. The keep-out is a twelfth of the die, and the
# supply buses take 41.58 um at the north and south edges, so the die comes to
# about 2,101 x 1,501 um.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be after scan and buffer removal
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    continue
  }
  if { $::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name] } {
    continue
  }
  if { [string match sg13g2_df* $name] } {
    set scan [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if { $scan != "NULL" } {
      set master $scan
    }
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
puts [format "floorplan: netlist cells %.0f um2 (scan flops, no buffers), macros %.0f um2" $cell_area $macro_area]
if { [env_var_exists_and_non_empty FLOORPLAN_CELL_AREA] } {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
  puts "floorplan: cell area taken as $cell_area um2 (FLOORPLAN_CELL_AREA)"
}

# margins: 20 sites east and west, 11 rows for the buses north and south
set site_width 0.48
set row_height 3.78
set margin_x [expr { 20 * $site_width }]
set margin_y [expr { 11 * $row_height }]

# free core = (aH - 2mx)(H - 2my) - (aH/4 - mx)(H/3 - my), solved for H
set aspect $::env(FLOORPLAN_ASPECT)
set need [expr { ($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0) }]
set qa [expr { 11.0 * $aspect / 12.0 }]
set qb [expr { -(7.0 * $aspect * $margin_y / 4.0 + 5.0 * $margin_x / 3.0) }]
set qc [expr { 3.0 * $margin_x * $margin_y - $need }]
set height [expr { (-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa) }]
set height [expr { ceil($height / $row_height) * $row_height }]
set width [expr { ceil($aspect * $height / $site_width) * $site_width }]

# keep-out: a quarter of the width by a third of the height, snapped to sites and rows
set keepout_x [expr { $width - round($width / 4.0 / $site_width) * $site_width }]
set keepout_y [expr { $height - round($height / 3.0 / $row_height) * $row_height }]

set core_x1 [expr { $width - $margin_x }]
set core_y1 [expr { $height - $margin_y }]
set free [expr { ($core_x1 - $margin_x) * ($core_y1 - $margin_y) - ($core_x1 - $keepout_x) * ($core_y1 - $keepout_y) }]
puts [format "floorplan: die %.2f x %.2f um, free core %.0f um2, utilization %.1f%%" \
  $width $height $free [expr { 100.0 * ($cell_area + $macro_area) / $free }]]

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
