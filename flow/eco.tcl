source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set eco_started [clock seconds]

# EXTRACTION BY CORNER
# The platform's technology LEF gives no resistance for the cut layers, so
# the kit's nominal LEF gives them for the extraction, and the platform's
# values come back afterwards for the flow's own estimates. Each corner gets
# its own rules, and a corner that the session does not time is written for
# the mode reports only.
proc extract_corners {stem} {
  set cut_ohms {}
  set type ""
  set stream [open $::env(ECO_CUT_LEF)]
  foreach line [split [read $stream] "\n"] {
    regexp {^LAYER (\S+)} $line -> layer
    regexp {^\s*TYPE (\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE ([0-9.]+)} $line -> ohms]} {
      dict set cut_ohms $layer $ohms
    }
  }
  close $stream
  if {![dict size $cut_ohms]} {
    error "eco: $::env(ECO_CUT_LEF) gives no cut resistance"
  }
  set platform_ohms {}
  dict for {layer ohms} $cut_ohms {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    dict set platform_ohms $layer [$tech_layer getResistance]
    $tech_layer setResistance $ohms
  }

  set timed [lmap scene [sta::scenes] {$scene name}]
  foreach corner $timed {
    if {![dict exists $::env(ECO_RC_RULES) $corner]} {
      error "eco: ECO_RC_RULES gives no rules for the $corner corner"
    }
  }
  dict for {corner rules} $::env(ECO_RC_RULES) {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    file delete $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    if {![file exists $spef]} {
      error "eco: no parasitics were written for $corner"
    }
    if {$corner in $timed} {
      read_spef -corner $corner $spef
    }
    puts "eco: extracted $corner with [file tail $rules]"
  }

  dict for {layer ohms} $platform_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# VIOLATIONS
# Setup is judged at the slow corner, hold at every corner, all at zero
# margin, as sign-off judges them.
proc count_violations {label} {
  set setup [worst_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: %s, setup %.3f ns slow (%d ends), hold %.3f ns slow %.3f ns fast\
    (%d ends), slew %d, capacitance %d, fanout %d" $label $setup $setup_ends $hold_slow \
    $hold_fast $hold_ends $slew $capacitance $fanout]
  expr {$setup_ends + $hold_ends + $slew + $capacitance + $fanout}
}

# CONSTRAINTS
# The flow's own constraints leave scan_en and test_mode free, so one repair
# covers the paths of every mode at the functional periods. Port delays count
# from the mean clock arrival, which needs the tree and the extracted wires,
# so the file is read again after the parasitics.
extract_corners 5_4_eco_before
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set violations [count_violations before]
if {$violations == 0} {
  puts "eco: nothing to repair, the routed block is written unchanged"
} else {
  puts "eco: repairing $violations violations"

  # STATE BEFORE REPAIR
  remove_fillers
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets_before {}
  foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }

  # REPAIR
  source [file join [file dirname [info script]] global_route.tcl]
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # PLACEMENT OF THE CHANGES
  # Cells that the repair left alone are locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source [file join [file dirname [info script]] padding.tcl]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # WIRES OF THE CHANGED NETS
  set changed_cells 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      incr changed_cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets of $changed_cells new, resized or moved cells to route again"

  # ROUTING
  global_route -end_incremental
  source [file join [file dirname [info script]] detail_route.tcl]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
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
}

# ROUTE CHECK
# The written route is checked whole, also when nothing was repaired. The
# checker's report has a line "violation type" for each violation and is
# empty on a clean route.
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set report [read $stream]
close $stream
set markers [regexp -all -line {^violation type:} $report]
if {$markers > 0} {
  error "eco: the route has $markers DRC violations (5_4_eco_drc.rpt)"
}
if {[string trim $report] ne ""} {
  error "eco: 5_4_eco_drc.rpt holds lines that are not violations"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]} {
  error "eco: the route breaks antenna rules (5_4_eco_antennas.log)"
}
if {![design_is_routed]} {
  error "eco: the route has unrouted nets"
}
puts "eco: route clean, no DRC or antenna violations"

# TIMING AFTER
# The mode reports read these parasitics with the written database, also
# when nothing was repaired.
extract_corners 5_4_eco_after
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set violations [count_violations after]
if {$violations > 0} {
  utl::warn FLW 962 "eco: $violations violations remain after repair"
}

# DATABASE AND VIEWS
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_4_eco.v
puts "eco: [expr {[clock seconds] - $eco_started}] s"
