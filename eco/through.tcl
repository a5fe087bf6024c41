foreach name {ODB_FILE SPEF_STEM MODE MODE_SDC REPORT_FILE NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rev1: $name is not set"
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

# PATHS THROUGH EACH CHANGED NET
# Setup is judged at the slow corner and hold at the fast one. A net that
# carries no timed path in this mode, such as a scan link outside shift,
# is listed as untimed.
set stream [open $::env(REPORT_FILE) w]
foreach name $::env(NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    error "rev1: no net $name in the layout"
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $pins] == 0} {
    error "rev1: net $name has no load"
  }
  set line [format "%-8s %-44s" $::env(MODE) $name]
  foreach {delay corner} {max slow min fast} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through $pins] 0]
    if {$path eq ""} {
      append line [format " %9s" untimed]
    } else {
      append line [format " %9.3f" [get_property $path slack]]
      if {[get_property $path slack] < 0} {
        report_checks -path_delay $delay -corner $corner -through $pins -format full_clock_expanded \
          -fields {slew cap input_pins} -digits 3
      }
    }
  }
  puts $stream $line
  puts "rev1: $line"
}
close $stream
