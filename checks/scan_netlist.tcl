# Writes the stitched netlist of a layout for the scan shift simulation, and
# the length that each chain must have. Chains 0 to 6 share the clk flops in
# equal counts and chain 7 takes the hclk flops, as the flow stitches them.

foreach name {DEF_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "scan: $name is not set"
  }
}

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# PORTS
set core_chains 7
set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[llength [get_ports -quiet $port]] != 1} {
      error "scan: port $port is missing"
    }
  }
}

# FLOPS BY CLOCK
create_clock -name clk -period 40 [get_ports clk]
create_clock -name hclk -period 40 [get_ports hclk]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The spare modules' flops are in no chain, and the spare check holds them.
proc scan_flops {clock} {
  set count 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set master [get_property $cell ref_name]
    if {[string match sky130_sram_* $master] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
      error "scan: flop [get_full_name $cell] ($master) is not a scan flop"
    }
    incr count
  }
  return $count
}

set core_flops [scan_flops clk]
set fabric_flops [scan_flops hclk]
set all_flops 0
foreach cell [get_cells -hierarchical *] {
  if {[regexp {^sky130_fd_sc_hd__s?e?df} [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
    incr all_flops
  }
}
if {$core_flops + $fabric_flops != $all_flops} {
  error "scan: $all_flops flops, of which $core_flops on clk and $fabric_flops on hclk"
}

# EXPECTED LENGTHS
# A metal change that links spare flops into chains names, in SCAN_EXTRA,
# how many each chain gained (chain:count).
set extra {}
if {[info exists ::env(SCAN_EXTRA)]} {
  foreach item $::env(SCAN_EXTRA) {
    if {![regexp {^(\d+):(\d+)$} $item -> chain count] || $chain >= $chains} {
      error "scan: SCAN_EXTRA item $item is not chain:count"
    }
    dict incr extra $chain $count
  }
}
set lengths [open [file join $::env(OUT_DIR) lengths.f] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $core_chains} {
    set length [expr {($chain + 1) * $core_flops / $core_chains - $chain * $core_flops / $core_chains}]
  } else {
    set length $fabric_flops
  }
  if {[dict exists $extra $chain]} {
    incr length [dict get $extra $chain]
  }
  puts $lengths "+length$chain=$length"
}
close $lengths
puts "scan: $core_flops flops on clk, $fabric_flops on hclk, spare flops linked [dict values $extra] in chains [dict keys $extra]"

# NETLIST
# Taps, fill and decap cells have no signal pins and only slow the simulation.
set empty {}
foreach master [get_lib_cells */*] {
  set name [get_property $master name]
  if {[regexp {__(tapvpwrvgnd|fill|decap)_} $name]} {
    lappend empty $name
  }
}
write_verilog -remove_cells $empty [file join $::env(OUT_DIR) netlist.v]
