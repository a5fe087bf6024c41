source [file join [file dirname [info script]] padding.tcl]

# MACRO CLOCK PINS
# The SRAM clock pins are taken off clk while the builder makes the tree of
# the registers and clock gates, and get branches of their own through the
# channels once that tree stands. Left on clk, they pulled the builder's
# tree out to the die edges and came 0.5 ns later than the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_net [odb::dbNet_create $block clk_macros]
$macro_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $macro_net
    incr moved
  }
}
utl::info FLW 931 "Took $moved SRAM clock pins off clk until the tree is built."
