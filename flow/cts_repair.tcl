# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again before
# repair. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# SPARE FLOPS
# The tree builder takes a spare flop as a sink only while it is free, so it
# is kept from repair from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# SRAM CLOCK BRANCHES
source [file join [file dirname [info script]] clock_macros.tcl]

# REPAIR
estimate_parasitics -placement
repair_timing_helper

# PORT BUFFERS
# Every switching input must meet a buffer or an inverter first. Repair
# during placement folds a few port buffers into logic, so they are put back
# here and kept from later repairs.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?(buf|inv)_\d+$|__diode_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ \\[ ] \\]} [$net getName]]
    set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets $name] \
      -buffer_name port_buffer]
  }
}

detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] stage_slack.tcl]
