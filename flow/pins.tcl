source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# Pins sit on every fourth track of their layer, met3 on the west and east
# edges and met2 on the north and south.
proc place_row {names edge centre} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge eq "west" || $edge eq "east"} {
    set pitch 2.72
    set track_offset 0.34
    set track_pitch 0.68
    set along [expr {$centre + ($pitch * ([llength $names] - 1)) / 2.0}]
    set across [microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
    set pitch [expr {-$pitch}]
  } else {
    set pitch 1.84
    set track_offset 0.23
    set track_pitch 0.46
    set along [expr {$centre - ($pitch * ([llength $names] - 1)) / 2.0}]
    set across [microns [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
  }
  set along [snap $along $track_pitch $track_offset]
  foreach name $names {
    if {$edge eq "west" || $edge eq "east"} {
      place_pin -pin_name $name -layer met3 -location [list $across $along] \
        -pin_size {1.6 0.3} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer met2 -location [list $along $across] \
        -pin_size {0.28 1.6} -force_to_die_boundary
    }
    set along [expr {$along + $pitch}]
  }
}

# STREAM INPUTS
# Depth above color, both at mid-height on the west edge.
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set west [concat \
  [ports depth_in_valid] [ports depth_in_ready] [ports depth_in_sof] [ports depth_in_data*] \
  [ports color_in_valid] [ports color_in_ready] [ports color_in_sof] [ports color_in_data*]]
place_row $west west $middle_y

# OUTPUT STREAM
set east [concat [ports out_valid] [ports out_ready] [ports out_sof] [ports out_data*]]
place_row $east east $middle_y

# AHB
# Over the middle channel of the north row, with the fabric clock among them.
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set north [concat \
  [ports ahb_hwdata*] [ports ahb_haddr*] [ports ahb_hsel] [ports ahb_htrans*] \
  [ports ahb_hwrite] [ports ahb_hsize*] [ports ahb_hburst*] [ports ahb_hprot*] \
  [ports hclk] [ports hresetn] [ports ahb_hready] [ports ahb_hreadyout] [ports ahb_hresp] \
  [ports ahb_hrdata*]]
place_row $north north $middle_x

# CLOCK, RESET AND TEST
# All in the middle channel of the south row, which opens straight into the
# centre band where the logic sits. The core clock is in the middle, with the
# ports of the west chains to its west and those of the east chains to its
# east. Chain 7 is the fabric chain.
lassign [dict get $geometry cache_size] cache_width cache_height
set cache_x [dict get $geometry cache_x]
set middle_channel [expr {([lindex $cache_x 1] + $cache_width + [lindex $cache_x 2]) / 2.0}]
set south {}
foreach chain {0 1 2 3} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_en rst_n clk test_mode
foreach chain {7 4 5 6} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $south south $middle_channel

# Every signal port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "Port [$bterm getName] has no side."
  }
}
