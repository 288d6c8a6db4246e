# A row shorter than 40 um may see no TopMetal1 stripe of one net, so pdngen
# would find its rails unconnected.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 40

# The rail on top of the last row below the keep-out lies half inside it, and
# pdngen drops it there. That row ends at the keep-out's west edge instead.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "TopMetal1" } {
    set keepout [$obstruction getBBox]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] != [$keepout yMin] || [$box xMax] <= [$keepout xMin] } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr { ([$keepout xMin] - $x) / $spacing }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}
