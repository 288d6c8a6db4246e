set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set site_width 0.48
set row_height 3.78

# keep-out from its obstruction on TopMetal1
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "TopMetal1" } {
    set keepout [$obstruction getBBox]
  }
}
set keepout_x [expr { [$keepout xMin] / double($dbu) }]

# srams by master and instance name
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![regexp {^u_(\w+)\.u_macro$} [$inst getName] -> name] } {
    continue
  }
  if { ![string match RM_IHPSG13_1P_*_bm_bist [$master getName]] } {
    continue
  }
  set sram($name) $inst
  set sram_width($name) [expr { [$master getWidth] / double($dbu) }]
  set sram_height($name) [expr { [$master getHeight] / double($dbu) }]
}

# 80 um between srams, 120 um channel between the southern rows
set spacing [expr { ceil(80.0 / $site_width) * $site_width }]
set channel [expr { ceil(120.0 / $row_height) * $row_height }]

proc snap { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

proc place_sram { name x y orient } {
  upvar 1 sram sram dbu dbu
  set inst $sram($name)
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
}

# row a on the south edge, pins north into the channel
set wide $sram_width(drop0)
set tall $sram_height(drop0)
place_sram drop0 $core_x0 $core_y0 MX
place_sram drop1 [expr { $core_x0 + $wide + $spacing }] $core_y0 MX
place_sram lul0 [expr { $core_x1 - 2 * $wide - $spacing }] $core_y0 MX
place_sram lul1 [expr { $core_x1 - $wide }] $core_y0 MX

# row b above the channel, pins north into the core
set row_b [expr { $core_y0 + [snap [expr { $tall + $channel }] $row_height] }]
place_sram ulr0 $core_x0 $row_b MX
place_sram ulr1 [expr { $core_x0 + $wide + $spacing }] $row_b MX
place_sram dlr0 [expr { $core_x1 - 2 * $wide - $spacing }] $row_b MX
place_sram dlr1 [expr { $core_x1 - $wide }] $row_b MX

# configuration srams on the north edge, pins south
set north [expr { $core_y1 - $sram_height(cwu) }]
place_sram cwu $core_x0 $north R0
set cwd_x [expr { floor(($keepout_x - $spacing / 2 - $sram_width(cwd)) / $site_width) * $site_width }]
place_sram cwd $cwd_x $north R0

# tables in a 2x2 group mid-die, pins facing out of the group
set table_width $sram_width(tdl0)
set table_height $sram_height(tdl0)
set group_width [expr { 2 * $table_width + $spacing }]
set group_height [expr { 2 * $table_height + $spacing }]
set row_b_top [expr { $row_b + $tall }]
set group_x [snap [expr { ($core_x0 + $core_x1 - $group_width) / 2 }] $site_width]
set group_y [snap [expr { ($row_b_top + $north - $group_height) / 2 }] $row_height]
set table_east [snap [expr { $group_x + $table_width + $spacing }] $site_width]
set table_north [expr { $group_y + $table_height + $spacing }]
place_sram tdl0 $group_x $group_y R0
place_sram tul0 $table_east $group_y R0
place_sram tdl1 $group_x $table_north MX
place_sram tul1 $table_east $table_north MX

# soft blockages in the 80 um gaps, so that their mouths stay free for routing
proc gap_blockage { west east } {
  upvar 1 block block
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
gap_blockage $sram(drop0) $sram(drop1)
gap_blockage $sram(lul0) $sram(lul1)
gap_blockage $sram(ulr0) $sram(ulr1)
gap_blockage $sram(dlr0) $sram(dlr1)
gap_blockage $sram(tdl0) $sram(tul0)
gap_blockage $sram(tdl1) $sram(tul1)
set south [$sram(tdl0) getBBox]
set north_box [$sram(tul1) getBBox]
set blockage [odb::dbBlockage_create $block [$south xMin] [$south yMax] [$north_box xMax] [$north_box yMin]]
$blockage setSoft
