# hold-buffer area against standard-cell area on a database after hold repair
# usage: HOLD_DB=<database.odb> openroad -no_init -exit tests/hold_area.tcl
set db_file $::env(HOLD_DB)
if {![file exists $db_file]} {
  puts "hold_area: database $db_file not found"
  puts "hold_area: 0 passed, 1 failed"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# hold cells by the stage that inserts them: repair_timing -hold in the flow's
# clock-tree and global-route stages names them hold<N>, flow/eco.tcl eco_hold_<N>
set hold_patterns {flow {^hold[0-9]+$} eco {^eco_hold_[0-9]+$}}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach {stage pattern} $hold_patterns {
  set stage_count($stage) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  if {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set cell_area [expr {$cell_area + $area}]
  foreach {stage pattern} $hold_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
      incr stage_count($stage)
    }
  }
}

if {$cell_area <= 0.0} {
  puts "hold_area: no standard cells in $db_file"
  puts "hold_area: 0 passed, 1 failed"
  exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_area: %d hold cells (%d of the flow, %d of the ECO stage), %.0f um2 of %.0f um2 standard-cell area, %.2f%%" \
  $hold_count $stage_count(flow) $stage_count(eco) $hold_area $cell_area $share]
if {$share < 10.0} {
  puts "hold_area: 1 passed, 0 failed"
} else {
  puts "hold_area: 0 passed, 1 failed"
  exit 1
}
