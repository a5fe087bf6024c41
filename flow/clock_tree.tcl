source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry band] band_bottom band_top
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_xy {pin} {
  return [box_centre [[sta::sta_to_db_pin $pin] getBBox]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

proc output_net {inst} {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  [sta::sta_to_db_net $net] setSigType CLOCK
  return $net
}

# Stage length of the trunk and the cell for a load, as derived in the
# specification's Clocks section.
set trunk_stage 700.0
set wire_cap_ff 0.18

proc trunk_cell {load_ff} {
  if {$load_ff > 60.0} {
    return sky130_fd_sc_hd__clkbuf_16
  } elseif {$load_ff > 25.0} {
    return sky130_fd_sc_hd__clkbuf_8
  }
  return sky130_fd_sc_hd__clkbuf_4
}

# SINKS OF CLK
# In the netlist the port drives flops, clock gates and SRAM clock pins
# directly. Each sink goes to the group whose branch will clock it.
set clock_port [$block findBTerm clk]
lassign [box_centre [$clock_port getBBox]] root_x root_y
set root_net [get_nets [[$clock_port getNet] getName]]
lassign [dict get $geometry cache_size] cache_width cache_height
set spine_x [expr {([lindex [dict get $geometry cache_x] 1] + $cache_width \
  + [lindex [dict get $geometry cache_x] 2]) / 2.0}]
set band_middle [expr {($band_bottom + $band_top) / 2.0}]

set groups [dict create gates {} registers {} south_row {} north_row {} occlusion {}]
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lassign [pin_xy $pin] x y
  if {$master eq $::cache_master} {
    set group [expr {$y < $band_middle ? "south_row" : "north_row"}]
  } elseif {$master eq $::occlusion_master} {
    set group occlusion
  } elseif {[regexp {__s?dlclkp_} $master]} {
    set group gates
  } else {
    set group registers
  }
  dict lappend groups $group $pin
}
dict for {group pins} $groups {
  utl::info FLW 931 "Clock group $group has [llength $pins] sinks."
}

# HUB
# The hub is on the spine, at the middle of the logic's sinks in y.
set logic_points {}
foreach group {gates registers} {
  foreach pin [dict get $groups $group] {
    lappend logic_points [pin_xy $pin]
  }
}
set hub_y [lindex [centroid $logic_points] 1]
set hub_y [expr {min(max($hub_y, $band_bottom + $row_height), $band_top - $row_height)}]

# TAPS
# The taps stand side by side at the hub, so that the hub net stays short,
# and each drives its own branch.
set hand_placed {}
set tap_nets {}
set tap_inputs {}
set offset 0.0
foreach group {gates registers south_row north_row occlusion} {
  set pins [dict get $groups $group]
  if {[llength $pins] == 0} {
    continue
  }
  set tap [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
    -location [list [expr {$spine_x + $offset}] $hub_y] \
    -buffer_name clk_tap_$group -net_name clk_tap_$group]
  set offset [expr {$offset + 10.0}]
  lappend hand_placed $tap
  lappend tap_nets [output_net $tap]
  lappend tap_inputs [input_pin $tap]
}
set tap_load_ff [expr {7.5 * [llength $tap_inputs] + $wire_cap_ff * $offset}]

# TRUNK
# From the hub down to the port, one buffer every trunk stage. Each is
# inserted ahead of the one before, so the last one sits at the port.
set length [expr {abs($hub_y - $root_y) + abs($spine_x - $root_x)}]
set stages [expr {max(1, int(ceil($length / $trunk_stage)))}]
set loads $tap_inputs
set load_ff $tap_load_ff
set trunk_nets {}
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set y [expr {$root_y + ($hub_y - $root_y) * ($stage - 1) / double($stages)}]
  set y [expr {max($y, $core_y0 + $row_height)}]
  if {$stage == $stages} {
    set y [expr {$hub_y - $row_height}]
  }
  set cell [trunk_cell $load_ff]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list $spine_x $y] -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  lappend hand_placed $buffer
  lappend trunk_nets [output_net $buffer]
  set loads [input_pin $buffer]
  set load_ff [expr {$wire_cap_ff * $length / $stages + 7.5}]
}

# Later steps may resize or remove cells that they did not place, so the
# trunk and taps are kept as built.
foreach inst $hand_placed {
  set_dont_touch $inst
}

# NON-DEFAULT RULE
# Trunk nets get double spacing on met3 and met4 against coupling.
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}

# CLOCK GATES
# Each gate moves to the middle of the registers that it drives, so its own
# tree starts there. Placement legalizes it after the tree is built.
foreach gate [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"] {
  set points {}
  foreach pin [get_pins -of_objects [output_net $gate] -filter "direction == input"] {
    lappend points [pin_xy $pin]
  }
  if {[llength $points] == 0} {
    continue
  }
  lassign [centroid $points] x y
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
    [expr {round($y * [$block getDbUnitsPerMicron])}]
}

# TREES BELOW THE TAPS
# The builder works on the tap nets and on the output of every clock gate
# below them, and on hclk, which has no trunk of its own.
set gate_nets {}
set pending [concat $tap_nets [get_nets -of_objects [get_ports hclk]]]
set build_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend build_nets [get_full_name $net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[regexp {__s?dlclkp_} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pending [output_net [get_cells -of_objects $pin]]
    }
  }
}
utl::info FLW 932 "Trunk of $stages stages, [llength $tap_nets] taps, [llength $build_nets] nets for the builder."

set ::env(CTS_ARGS) [list -clk_nets $build_nets \
  -sink_clustering_size 40 -sink_clustering_max_diameter 150]
