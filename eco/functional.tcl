source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set started [clock seconds]

# NETS OF THE CHANGE
set prefix u_row_cache.u_bilinear
set no_color_net [$block findNet $prefix.horizontal_no_color]
set occluded_net [$block findNet $prefix.horizontal_occluded]
if {$no_color_net eq "NULL" || $occluded_net eq "NULL"} {
  error "eco1: the flag nets of $prefix are missing"
}

# Every load of the no_color flag but the scan input of the next flop in its
# chain is functional: the 24 gates that zero the color and out_data[0].
set moved {}
set scan_loads {}
set driver ""
foreach iterm [$no_color_net getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } elseif {$pin eq "SCD"} {
    lappend scan_loads $iterm
  } else {
    lappend moved $iterm
  }
}
set data_loads {}
foreach iterm $moved {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend data_loads [[$iterm getInst] getName]
  }
}
if {$driver eq "" || [[$driver getInst] getName] ne "$prefix.horizontal_no_color\$_DFF_P_"} {
  error "eco1: horizontal_no_color is not driven by its register"
}
if {[llength $moved] != 25 || [llength $scan_loads] != 1 || [llength $data_loads] != 1
    || [string map {\\ ""} [lindex $data_loads 0]] ne "$prefix.out_data\[0\]\$_DFF_P_"} {
  error "eco1: expected 25 functional loads and one scan load of horizontal_no_color,\
    found [llength $moved] and [llength $scan_loads], data pins of $data_loads"
}

# SITE
# The gate goes into the run of filler cells nearest to the centre of its
# pins. A neighbour with six or more signal pins keeps its free site of
# padding, and only the fillers under the gate are taken out.
set x_sum 0
set y_sum 0
set pins [concat $moved [list $driver] [$occluded_net getITerms]]
foreach iterm $pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $pins]}]
set centre_y [expr {$y_sum / [llength $pins]}]

proc is_padded {master} {
  if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
    return 1
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  expr {$signal_pins >= 6}
}

set window 100000
set gate_master [$db findMaster sky130_fd_sc_hd__or2_4]
set gate_width [$gate_master getWidth]
set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {abs([$box yMin] - $centre_y) > $window || abs([$box xMin] - $centre_x) > 4 * $window} {
    continue
  }
  set inst_master [$inst getMaster]
  if {![$inst_master isCore] && ![$inst_master isEndCap]} {
    continue
  }
  set filler [string match sky130_fd_sc_hd__fill_* [$inst_master getName]]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $filler [is_padded $inst_master] $inst]
}

set best {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_y [$row_box yMin]
  if {![dict exists $row_cells $row_y]} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set cells [lsort -integer -index 0 [dict get $row_cells $row_y]]
  set run_start ""
  set left_pad 0
  lappend cells [list [$row_box xMax] [$row_box xMax] 0 0 ""]
  foreach cell $cells {
    lassign $cell x_low x_high filler padded
    if {$filler} {
      if {$run_start eq ""} {
        set run_start $x_low
      }
      set run_end $x_high
      continue
    }
    if {$run_start ne "" && $run_end == $x_low} {
      set low [expr {$run_start + $left_pad * $site_width}]
      set high [expr {$run_end - $padded * $site_width - $gate_width}]
      if {$high >= $low} {
        set x [expr {max($low, min($high, $centre_x - $gate_width / 2))}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
        set x [expr {max($x, $low + ($low - [$row_box xMin]) % $site_width)}]
        set cost [expr {abs($x + $gate_width / 2 - $centre_x) + abs($row_y - $centre_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row_y [$row getOrient]]
        }
      }
    }
    set run_start ""
    set left_pad $padded
  }
}
if {$best eq ""} {
  error "eco1: no run of filler cells takes the gate within [expr {$window / 1000}] um"
}
lassign $best cost gate_x gate_y orient

# NETLIST AND PLACEMENT EDIT
# The router keeps its guides from here on, so that only the nets that the
# edit touches are routed again.
source [file join $::env(FLOW_SCRIPTS) global_route.tcl]
global_route -start_incremental

# One OR of the two flags drives every functional load of no_color. Its net
# takes the name of the RTL's own signal.
set gate [odb::dbInst_create $block $gate_master $prefix.eco1_blank]
set blank_net [odb::dbNet_create $block $prefix.blank]
[$gate findITerm A] connect $no_color_net
[$gate findITerm B] connect $occluded_net
[$gate findITerm X] connect $blank_net
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $blank_net
}
global_connect

set removed {}
foreach cell [dict get $row_cells $gate_y] {
  lassign $cell x_low x_high filler padded inst
  if {$filler && $x_low < $gate_x + $gate_width && $x_high > $gate_x} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
$gate setOrient $orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
global_connect
puts [format "eco1: %s placed at (%.2f, %.2f) um %s, %.1f um from the centre of its pins" \
  [$gate getName] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] $orient [expr {$cost / 1000.0}]]
puts "eco1: fillers removed: [join $removed { }]"

source [file join $::env(FLOW_SCRIPTS) padding.tcl]
check_placement -verbose

# ROUTING
# The wires of the three nets whose pins changed are taken out, and the
# router puts them back beside the untouched wiring.
foreach net [list $no_color_net $occluded_net $blank_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

source [file join $::env(FLOW_SCRIPTS) detail_route.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}

# FILLERS
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ROUTE CHECK
drt::check_drc -output_file $::env(REPORTS_DIR)/5_eco1_drc.rpt
set stream [open $::env(REPORTS_DIR)/5_eco1_drc.rpt]
set report [read $stream]
close $stream
set markers [regexp -all -line {^violation type:} $report]
if {$markers > 0} {
  error "eco1: the route has $markers DRC violations (5_eco1_drc.rpt)"
}
if {[string trim $report] ne ""} {
  error "eco1: 5_eco1_drc.rpt holds lines that are not violations"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log]} {
  error "eco1: the route breaks antenna rules (5_eco1_antennas.log)"
}
if {![design_is_routed]} {
  error "eco1: the route has unrouted nets"
}
puts "eco1: route clean, no DRC or antenna violations"

# DATABASE
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
puts "eco1: [expr {[clock seconds] - $started}] s"
