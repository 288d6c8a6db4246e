# usage: SCAN_ODB=good.odb BAD_ODB=bad.odb openroad -no_init -exit tests/make_bad_scan.tcl
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc scan_input { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SCD" || ([[$iterm getMTerm] getName] == "D"
         && [string match scan_lockup_* [[$iterm getInst] getName]]) } {
      return $iterm
    }
  }
  return NULL
}

# the first lockup latch short-circuited: its two trees meet directly
set latch [lindex [lsort [lmap inst [$block getInsts] {
  if { [string match sg13g2_dllrq_* [[$inst getMaster] getName]] } { set inst } else { continue } }]] 0]
set before [[$latch findITerm D] getNet]
set after [scan_input [[$latch findITerm Q] getNet]]
$after disconnect
$after connect $before
[$latch findITerm D] disconnect
puts "bad scan: [$latch getName] bypassed"

# a flop of chain 5 dropped from its chain: the chain is one flop short
set chain 5
set net [[$block findBTerm "tst_si\[$chain\]"] getNet]
for { set step 0 } { $step < 40 } { incr step } {
  set iterm [scan_input $net]
  set net [[[$iterm getInst] findITerm Q] getNet]
}
set dropped [$iterm getInst]
set before [$iterm getNet]
set after [scan_input [[$dropped findITerm Q] getNet]]
$after disconnect
$after connect $before
$iterm disconnect
puts "bad scan: [$dropped getName] left out of chain $chain"

write_db $::env(BAD_ODB)
