foreach name {ODB_FILE SPEF_STEM MODE MODE_SDC SLACK_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco: $name is not set"
  }
}

# CORNERS
# Every corner of ECO_RC_RULES is timed, each with its own libraries and
# its own extraction.
set corners [dict keys $::env(ECO_RC_RULES)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}

# MODE
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
set stream [open $::env(SLACK_FILE) w]
foreach corner $corners {
  set line [format "%-12s %-8s %8.3f %8.3f" $::env(MODE) $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  puts $stream $line
  puts "eco: $line"
}
close $stream
