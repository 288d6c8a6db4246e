# placed database against its constraints and supplies, one mode per run
# usage: PLACED_ODB=<odb> CHECK_MODE=func|shift|capture openroad -no_init -exit tests/check_placed.tcl
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "check_placed: no placed database"
  puts "check_placed: 0 passed, 1 failed"
  exit 1
}
set mode $::env(CHECK_MODE)
read_db $::env(PLACED_ODB)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_{512x32,256x32,256x16}_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty $lib
}
set ::clock_tree_built 0
read_sdc $::env(SDC_DIR)/$mode.sdc

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose

# macros placed, inside the core, in R0 or MX
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# every supply pin on a supply net that reaches the block pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fail "supply net $net: $result"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      fail "[$inst getName]/[$mterm getName] has no supply net"
    }
  }
}

puts "check_placed: mode $mode, $failures failures in macros and supplies"
if {$failures > 0} {
  exit 1
}
