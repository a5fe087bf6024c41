foreach name {ODB_FILE SPEF_STEM MODE_SDC REPORT_FILE GATES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco1: $name is not set"
  }
}

# CORNERS
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE NEW GATES
# Setup is judged at the slow corner and hold at the fast one.
set pins {}
foreach gate $::env(GATES) {
  set found [get_pins -quiet $gate/X]
  if {[llength $found] == 0} {
    error "eco1: no gate $gate in the layout"
  }
  lappend pins {*}$found
}
set fields {-fields {slew cap input_pins} -digits 3}
report_checks -path_delay max -corner slow -through $pins {*}$fields -format full_clock_expanded \
  > $::env(REPORT_FILE)
report_checks -path_delay min -corner fast -through $pins {*}$fields -format full_clock_expanded \
  >> $::env(REPORT_FILE)
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pins] 0]
  if {$path eq ""} {
    error "eco1: no $delay path through the new gates at the $corner corner"
  }
  puts [format "eco1: worst %s path through the new gates at the %s corner, slack %.3f ns, from %s to %s" \
    $delay $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
