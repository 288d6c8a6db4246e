set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]

foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "TopMetal1" } {
    set keepout [$obstruction getBBox]
  }
}

proc sram_box { name } {
  upvar 1 block block dbu dbu
  set box [[$block findInst u_$name.u_macro] getBBox]
  return [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# spread the pins evenly over the middle of a span, on every second track or wider
proc spread { patterns edge layer from to pitch } {
  upvar 1 block block die_x1 die_x1 die_y1 die_y1
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && [$bterm getSigType] == "SIGNAL" } {
        lappend names [$bterm getName]
      }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr { max(2, min(8, int(($to - $from) / $pitch / ($count + 1)))) * $pitch }]
  set first [expr { round((($from + $to) / 2.0 - $step * ($count - 1) / 2.0) / $pitch) * $pitch }]
  foreach name $names {
    switch $edge {
      north { set location [list $first [expr { $die_y1 - 0.5 }]] ; set size {0.2 1.0} }
      south { set location [list $first 0.5] ; set size {0.2 1.0} }
      west { set location [list 0.5 $first] ; set size {1.0 0.2} }
      east { set location [list [expr { $die_x1 - 0.5 }] $first] ; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set first [expr { $first + $step }]
  }
  puts "pins: $count on the $edge edge ($patterns), pitch $step um"
}

# clocks, resets and test between the northern srams
lassign [sram_box cwu] - - cwu_x1 -
lassign [sram_box cwd] cwd_x0 - - -
spread {clk_* rst_* tst_*} north Metal2 $cwu_x1 $cwd_x0 0.48

# up and dn ports beside their logic, above row b
lassign [sram_box ulr0] - - - row_b_top
lassign [sram_box cwu] - cwu_y0 - -
spread up_* west Metal3 $row_b_top $cwu_y0 0.42
spread dn_* east Metal3 $row_b_top [expr { [$keepout yMin] / double($dbu) }] 0.42

# local ports in the gap of row a
lassign [sram_box drop1] - - drop1_x1 -
lassign [sram_box lul0] lul0_x0 - - -
spread loc_* south Metal2 $drop1_x1 $lul0_x0 0.48
