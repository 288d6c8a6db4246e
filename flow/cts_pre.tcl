# The SRAM clock pins leave their net until the register trees are built.
# cts_post.tcl hangs them on a branch of their own from the same root, so that
# the tree builder neither balances them against the registers nor adds
# insertion delay for them.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_clock_roots {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin == "NULL" || ![get_property $pin is_clock] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    if { [$net getName] ni $::sram_clock_roots } {
      lappend ::sram_clock_roots [$net getName]
    }
    $iterm disconnect
  }
}

puts "sram clock: [llength $::sram_clock_pins] pins detached from $::sram_clock_roots"
