# Macro clock pins off the clock before the tree is built

# The tree builder gives macros a tree of their own, which reaches them well ahead of
# the registers. Their clock pins are taken off here, and clock.tcl hangs each on the
# leaf net of the nearest register that shared its clock net.
set ::macro_clocks {}
set block [ord::get_db_block]

foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set registers {}
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if { [$sink isInputSignal] && [string match SDF* [$master getName]] } {
      lappend registers [[$sink getInst] getName]
    }
  }
  lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] $registers]
  $iterm disconnect
  puts "Clock pin [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
}
