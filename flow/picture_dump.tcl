read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]
proc r { out kind box } { puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]" }
r $out die [$block getDieArea]
r $out core [$block getCoreArea]
foreach b [$block getBlockages] { if {[$b isSoft]} { r $out soft [$b getBBox] } else { r $out keepout [$b getBBox] } }
foreach i [$block getInsts] {
  if {[[$i getMaster] isBlock]} { set b [$i getBBox]; r $out macro $b; puts $out "label [expr ([$b xMin]+[$b xMax])/2] [expr ([$b yMin]+[$b yMax])/2] [regsub {\.u_macro} [$i getName] {}]_[$i getOrient]" } elseif {[$i isPlaced]} { r $out cell [$i getBBox] }
}
foreach bt [$block getBTerms] {
  foreach p [$bt getBPins] { foreach b [$p getBoxes] {
    set n [$bt getName]
    if {[string match V* $n]} { set k tap_$n } else { set k pin_[lindex [split $n _] 0] }
    set x [expr ([$b xMin]+[$b xMax])/2]; set y [expr ([$b yMin]+[$b yMax])/2]
    if {[string match tap* $k]} { r $out $k $b } else { puts $out "$k [expr $x-4000] [expr $y-4000] [expr $x+4000] [expr $y+4000]" }
  } }
}
foreach n {VDD VSS} { foreach sw [[$block findNet $n] getSWires] { foreach b [$sw getWires] {
  if {[$b isVia]} continue
  set l [[$b getTechLayer] getName]
  if {$l == "TopMetal1" || $l == "Metal5"} { r $out ${l}_$n $b }
} } }
close $out
