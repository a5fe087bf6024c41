# Insertion delay and skew of clk at every corner, over the register and SRAM
# clock pins. Each corner is timed in a session of its own with propagated
# clocks, from the SPEF when one is given and otherwise from parasitics
# estimated on the placement.

foreach name {DEF_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS CELL_LIB MACRO_LIBS SDC_FILE CORNER RC_FILE} {
  if {![info exists ::env($name)]} {
    error "clock: $name is not set"
  }
}
set insertion_limit 3.5
set skew_limit 0.6

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

# The figures are nominal insertion delays, so the SDC's derates come off.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated"
}

# SINKS
set sinks [all_registers -clock clk -clock_pins]
if {[llength $sinks] == 0} {
  error "clock: clk reaches no register"
}
set sram_sinks 0
foreach pin $sinks {
  set sink([[sta::sta_to_db_pin $pin] getId]) [get_full_name $pin]
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sram_sinks
  }
}

# TREE
# Each sink must sit below at least two buffer or inverter levels, since an
# input buffer at the port alone gives one. Clock gates pass the walk on.
# The inverters on the way set which edge of clk a rising pin edge belongs to.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set pending [list [list $root_net 0 0]]
array set visited {}
while {[llength $pending] > 0} {
  lassign [lindex $pending end] net levels inversions
  set pending [lrange $pending 0 end-1]
  if {[info exists visited([$net getName])]} {
    continue
  }
  set visited([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set id [$iterm getId]
    if {[info exists sink($id)]} {
      set depth($id) $levels
      set inverted($id) [expr {$inversions % 2}]
      continue
    }
    set output ""
    set step 0
    set flip 0
    # bufinv cells invert, with their output on Y.
    if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master] && ![regexp {bufinv} $master]} {
      set output [$inst findITerm X]
      set step 1
    } elseif {[regexp {__(clk)?(inv|bufinv)} $master]} {
      set output [$inst findITerm Y]
      set step 1
      set flip 1
    } elseif {[regexp {__s?dlclkp} $master]} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pending [list [$output getNet] [expr {$levels + $step}] [expr {$inversions + $flip}]]
    }
  }
}

set untraced 0
set shallow 0
foreach id [array names sink] {
  if {![info exists depth($id)]} {
    incr untraced
  } elseif {$depth($id) < 2} {
    incr shallow
  }
}

# ARRIVALS
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set earliest ""
set latest ""
foreach pin $sinks {
  set name [get_full_name $pin]
  set id [[sta::sta_to_db_pin $pin] getId]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock: no arrival at $name"
  }
  if {[info exists inverted($id)] && $inverted($id)} {
    set arrival [expr {$arrival - $half_period}]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]

# REPORT
set failures {}
if {$untraced > 0} {
  lappend failures "$untraced sinks are not reached from the clk port through buffers and gates"
}
if {$shallow > 0} {
  lappend failures "no clock tree: $shallow sinks sit below fewer than two buffer levels"
}
if {$insertion <= 0.0} {
  lappend failures "insertion delay of zero: the clocks are ideal"
}
if {$insertion > $insertion_limit} {
  lappend failures "insertion [format %.3f $insertion] ns is over $insertion_limit ns"
}
if {$skew > $skew_limit} {
  lappend failures "skew [format %.3f $skew] ns is over $skew_limit ns"
}

puts [format "clock: %-14s %6s %6s %6s  %5s  %s" corner earliest latest skew sinks parasitics]
puts [format "clock: %-14s %6.3f %6.3f %6.3f  %5d  %s" $::env(CORNER) \
  [lindex $earliest 0] $insertion $skew [llength $sinks] $parasitics]
puts "clock: $sram_sinks SRAM clock pins among the sinks"
puts "clock: earliest [lindex $earliest 1], latest [lindex $latest 1]"
puts "clock: limits $insertion_limit ns insertion, $skew_limit ns skew"
foreach failure $failures {
  puts "clock: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock: $::env(CORNER) passed"
