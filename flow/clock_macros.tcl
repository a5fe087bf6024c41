source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry band] band_bottom band_top
lassign [dict get $geometry cache_size] cache_width cache_height
set cache_x [dict get $geometry cache_x]
set channel [dict get $geometry channel]
set ::clock_cell sky130_fd_sc_hd__clkbuf_16
set ::step 1000.0  ;# longest run between repeaters, um
set ::clock_cells {}
set ::clock_nets [dict create]

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Inserts a clock buffer ahead of the given pins, which share one net, and
# returns its input pin.
proc add_buffer {pins location name {cell ""}} {
  set inst [insert_buffer -buffer_cell [expr {$cell eq "" ? $::clock_cell : $cell}] \
    -load_pins $pins -location $location -buffer_name $name -net_name $name]
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  [sta::sta_to_db_net $net] setSigType CLOCK
  lappend ::clock_cells $inst
  dict set ::clock_nets $name [get_full_name $net]
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc clock_output {cell} {
  return [get_nets -of_objects [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
}

# Rising arrival of clk at a pin, folded back by half a period where the
# tree has inverted the edge.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set half [expr {[get_property [get_clocks clk] period] / 2.0}]
  return [expr {$arrival > $half ? $arrival - $half : $arrival}]
}

# Each load of clk_macros is the clock pin of an SRAM port's gate, placed
# beside the SRAM pin that it drives. The branches are laid out and balanced
# by the SRAM pins.
set macro_net [get_nets clk_macros]
set macro_pins [get_pins -of_objects $macro_net -filter "direction == input"]
if {[llength $macro_pins] != 20} {
  utl::error FLW 932 "Expected 20 SRAM clock gates on clk_macros, found [llength $macro_pins]."
}
set ::sram_pin [dict create]
foreach pin $macro_pins {
  set gate [get_cells -of_objects $pin]
  set gated [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  set loads [get_pins -of_objects $gated -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match sky130_sram_* [get_property [get_cells -of_objects $loads] ref_name]]} {
    utl::error FLW 936 "[get_full_name $gate] on clk_macros does not drive one SRAM pin alone."
  }
  dict set ::sram_pin [get_full_name $pin] $loads
}

proc sram_pin_of {pin} {
  return [dict get $::sram_pin [get_full_name $pin]]
}

# Repeaters along a straight run, from its far end back towards its start,
# at most a step apart. Returns the input pin of the last one.
proc run_back {pin from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set pin [add_buffer [list $pin] [list [expr {$x1 + ($x0 - $x1) * $share}] \
      [expr {$y1 + ($y0 - $y1) * $share}]] ${name}_$index]
  }
  return $pin
}

# CACHE ROW BRANCHES
# Along each row the channel mouths lie 762 um apart. Channel k serves the
# port-1 pin at the east end of macro k-1, on the band face, and the port-0
# pin at the west end of macro k, down the channel on the die-edge face. A
# leaf at each mouth drives those pins. The row's run climbs the middle
# channel to the row's face and forks there to the west and the east.
set mouths [list [expr {$core_x0 + $channel / 2.0}]]
foreach x $cache_x {
  lappend mouths [expr {$x + $cache_width + $channel / 2.0}]
}
set spine_x [lindex $mouths 2]
set port_xy [list $spine_x [expr {$core_y0 + 4.0}]]
set leaves {}
set roots {}
foreach row {south north} {
  set face_y [expr {$row eq "south" ? $band_bottom + 8.0 : $band_top - 8.0}]
  set leaf [dict create]
  foreach k {0 1 2 3 4} {
    set mouth [lindex $mouths $k]
    set served {}
    foreach pin $macro_pins {
      lassign [pin_xy [sram_pin_of $pin]] x y
      set in_row [expr {$row eq "south" ? $y < $band_bottom : $y > $band_top}]
      if {$in_row && abs($x - $mouth) < $channel / 2.0 + 60.0} {
        lappend served $pin
      }
    }
    set input [add_buffer $served [list $mouth $face_y] clk_${row}_leaf_$k]
    dict set leaf $k $input
    lappend leaves $input
  }
  set fork_inputs [list [dict get $leaf 2]]
  foreach {far near} {0 1 4 3} {
    set far_xy [list [lindex $mouths $far] $face_y]
    set near_xy [list [lindex $mouths $near] $face_y]
    set pin [run_back [dict get $leaf $far] $near_xy $far_xy clk_${row}_run_$far]
    set pin [add_buffer [list $pin [dict get $leaf $near]] $near_xy clk_${row}_fork_$near]
    lappend fork_inputs [run_back $pin [list $spine_x $face_y] $near_xy clk_${row}_run_$near]
  }
  set pin [add_buffer $fork_inputs [list $spine_x $face_y] clk_${row}_fork]
  set pin [run_back $pin $port_xy [list $spine_x $face_y] clk_${row}_spine]
  lappend roots [add_buffer [list $pin] $port_xy clk_${row}_root]
}

# OCCLUSION BRANCH
# The two tables stand side by side with pins on their south and north
# faces. A leaf below and a leaf above the pair serve two pins each, fed
# from the channel between them, which the run reaches along the band's
# middle.
set occlusion_x [dict get $geometry occlusion_x]
lassign [dict get $geometry occlusion_size] occlusion_width occlusion_height
set occlusion_y [dict get $geometry occlusion_y]
set gap_x [expr {([lindex $occlusion_x 0] + $occlusion_width + [lindex $occlusion_x 1]) / 2.0}]
set gap_y [expr {$occlusion_y + $occlusion_height / 2.0}]
set occlusion_inputs {}
foreach face {south north} {
  set pins {}
  set xs {}
  foreach pin $macro_pins {
    set sram [sram_pin_of $pin]
    if {[get_property [get_cells -of_objects $sram] ref_name] ne $::occlusion_master} {
      continue
    }
    lassign [pin_xy $sram] x y
    if {($face eq "south") == ($y < $gap_y)} {
      lappend pins $pin
      lappend xs $x
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {$face eq "south" ? $occlusion_y - 10.0 : $occlusion_y + $occlusion_height + 10.0}]
  set input [add_buffer $pins [list $x $y] clk_occlusion_leaf_$face]
  lappend leaves $input
  lappend occlusion_inputs [run_back $input [list $gap_x $gap_y] [list $x $y] clk_occlusion_run_$face]
}
set pin [add_buffer $occlusion_inputs [list $gap_x $gap_y] clk_occlusion_fork]
set pin [run_back $pin [list $spine_x $gap_y] [list $gap_x $gap_y] clk_occlusion_band]
set pin [add_buffer [list $pin] [list $spine_x $gap_y] clk_occlusion_turn]
set pin [run_back $pin $port_xy [list $spine_x $gap_y] clk_occlusion_spine]
lappend roots [add_buffer [list $pin] $port_xy clk_occlusion_root]

# ROOTS
# The three runs start from buffers at the port, beside the builder's root,
# so that the port's net stays short.
set port_net [[$block findBTerm clk] getNet]
foreach root $roots {
  set iterm [sta::sta_to_db_pin $root]
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy [$block findNet clk_macros]

# BALANCE
# Leaves that end early get clkbuf_2 pads ahead of them until they are
# within one pad of the registers' mean arrival or, where an SRAM pin is
# later still, of that pin. Each pad is counted at 0.19 ns, its routed delay
# at ss, where the placement's estimate gives 0.16 ns: counted at the
# estimate and aimed at the latest register, the leaves with five and
# eight pads came 0.2 ns late after routing, and the gated SRAM pins
# widened the skew over every sink past 0.6 ns.
set pad_delay 0.19
estimate_parasitics -placement
set register_latest 0.0
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [clock_arrival $pin]
    set register_latest [expr {max($register_latest, $arrival)}]
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]

proc leaf_arrivals {heads} {
  set arrivals [dict create]
  dict for {leaf head} $heads {
    set latest 0.0
    foreach pin [get_pins -of_objects [clock_output $leaf] -filter "direction == input"] {
      set latest [expr {max($latest, [clock_arrival [sram_pin_of $pin]])}]
    }
    dict set arrivals $leaf $latest
  }
  return $arrivals
}

set heads [dict create]
foreach input $leaves {
  dict set heads [get_full_name [get_cells -of_objects $input]] $input
}
set arrivals [leaf_arrivals $heads]
set target [expr {max($register_mean, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
set pads 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {leaf latest} $arrivals {
    set count [expr {int(($target - $latest) / $pad_delay)}]
    for {set index 0} {$index < $count} {incr index} {
      set head [dict get $heads $leaf]
      lassign [pin_xy $head] x y
      dict set heads $leaf [add_buffer [list $head] [list $x [expr {$y + 2.72}]] \
        clk_macro_pad_$pads sky130_fd_sc_hd__clkbuf_2]
      incr pads
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $heads]
}
set macro_latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set macro_earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

foreach inst $::clock_cells {
  set_dont_touch $inst
}
foreach pin $macro_pins {
  set_dont_touch [get_cells -of_objects $pin]
}

# DOUBLE WIDTH AND SPACING ON THE RUNS
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
dict for {name net} $::clock_nets {
  if {[regexp {_(root|spine|run|band|turn|fork)} $name]} {
    assign_ndr -ndr clock_trunk -net $net
  }
}
utl::info FLW 933 "SRAM clock branches: [llength $::clock_cells] cells, $pads pads; registers\
 [format %.3f $register_mean] ns mean, [format %.3f $register_latest] ns latest, SRAM pins\
 [format %.3f $macro_earliest] to [format %.3f $macro_latest] ns."
