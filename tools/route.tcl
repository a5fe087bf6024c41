# CLOCK TRUNK LAYERS
# The router chooses layers by slack and can leave the global guides, so the
# nets that drive the tree's own stages are held to met3 and met4.
set trunk {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)|dlclkp} $master]} {
      lappend trunk [$net getName]
      break
    }
  }
}
set_net_routing -layers met3-met4 [get_nets $trunk]
utl::info FLW 961 "Held [llength $trunk] clock trunk nets to met3 and met4."
