source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] padding.tcl]

# MACRO CLOCK PINS
# Each SRAM clock pin is driven by its own port's clock gate. The gates are
# placed beside their pins and taken off clk while the builder makes the tree
# of the registers and the other clock gates, and get branches of their own
# through the channels once that tree stands. Left on clk, the SRAM pins
# pulled the builder's tree out to the die edges and came 0.5 ns later than
# the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_net [odb::dbNet_create $block clk_macros]
$macro_net setSigType CLOCK
set halo [expr {6.0 + 0.5}]
set moved 0
set placed {}
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sram_pin ""
  foreach load [$gated_net getITerms] {
    if {[string match sky130_sram_* [[[$load getInst] getMaster] getName]]} {
      set sram_pin $load
    }
  }
  if {$sram_pin eq ""} {
    continue
  }
  if {[llength [$gated_net getITerms]] != 2} {
    utl::error FLW 934 "SRAM clock gate [$gate getName] drives more than its SRAM pin."
  }
  $gated_net setSigType CLOCK

  # BESIDE THE PIN
  # The gate stands outside the macro's halo, on the face that holds the pin.
  set macro_box [[$sram_pin getInst] getBBox]
  set pin_box [$sram_pin getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set master [$gate getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set faces [dict create \
    west  [expr {$pin_x - [microns [$macro_box xMin]]}] \
    east  [expr {[microns [$macro_box xMax]] - $pin_x}] \
    south [expr {$pin_y - [microns [$macro_box yMin]]}] \
    north [expr {[microns [$macro_box yMax]] - $pin_y}]]
  set face [lindex [lsort -real -stride 2 -index 1 $faces] 0]
  switch $face {
    west  { set x [expr {[microns [$macro_box xMin]] - $halo - $width}]; set y [expr {$pin_y - $height / 2}] }
    east  { set x [expr {[microns [$macro_box xMax]] + $halo}]; set y [expr {$pin_y - $height / 2}] }
    south { set x [expr {$pin_x - $width / 2}]; set y [expr {[microns [$macro_box yMin]] - $halo - $height}] }
    north { set x [expr {$pin_x - $width / 2}]; set y [expr {[microns [$macro_box yMax]] + $halo}] }
  }
  set dbu [$block getDbUnitsPerMicron]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend placed "[$gate getName] $face"

  $iterm disconnect
  $iterm connect $macro_net
  incr moved
}
if {$moved != 20} {
  utl::error FLW 935 "Expected 20 SRAM clock gates on clk, found $moved."
}
detailed_placement
foreach line $placed {
  utl::info FLW 937 "SRAM clock gate on the [lindex $line 1] face: [lindex $line 0]."
}
utl::info FLW 931 "Placed $moved SRAM clock gates beside their pins and took them off clk until the tree is built."
