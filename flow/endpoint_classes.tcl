foreach name {ODB_FILE MODE MODE_SDC SLOW_LIB_FILES REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "classes: $name is not set"
  }
}

# DESIGN
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
read_sdc $::env(MODE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLASSES
# A failing endpoint is put in the first class that fits: the core reset,
# a crossing, a port on either side, an SRAM on either side, and otherwise
# the unit of its capture register.
proc port_group {name} {
  foreach group {depth_in color_in out_ ahb_ scan_in scan_out scan_en test_mode hresetn rst_n} {
    if {[string match "${group}*" $name]} {
      return [string trimright $group _]
    }
  }
  return $name
}

proc sram_kind {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set name [get_property [get_property $pin instance] ref_name]
  if {[string match "*32x512*" $name]} {
    return "sram 512x32"
  }
  if {[string match "*8x1024*" $name]} {
    return "sram 1024x8"
  }
  return ""
}

proc unit_of {pin} {
  set name [get_full_name [get_property $pin instance]]
  return [lindex [split $name "."] 0]
}

proc endpoint_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start is_port]}]
  set end_port [expr {[get_property $end is_port]}]
  if {$start_port && $start_name eq "rst_n"} {
    return "core reset"
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} {
    return "crossing [get_name $launch] to [get_name $capture]"
  }
  if {$start_port} {
    return "from port [port_group $start_name]"
  }
  if {$end_port} {
    return "to port [port_group $end_name]"
  }
  set kind [sram_kind $start]
  if {$kind ne ""} {
    return "from $kind"
  }
  set kind [sram_kind $end]
  if {$kind ne ""} {
    return "into $kind"
  }
  return "[unit_of $start] to [unit_of $end]"
}

# REPORT
# Endpoints within CLASS_MARGIN of failing are counted too, so that a class
# that passes shows how close it comes.
set margin [expr {[info exists ::env(CLASS_MARGIN)] && $::env(CLASS_MARGIN) ne "" ? $::env(CLASS_MARGIN) : 1.0}]
set stream [open $::env(REPORT_FILE) w]
puts $stream "mode $::env(MODE), $parasitics, slow corner, setup"
puts $stream [format "worst slack %.3f ns, total negative slack %.3f ns" \
  [worst_slack -max] [total_negative_slack -max]]

set counts [dict create]
set near [dict create]
set worst [dict create]
set total [dict create]
set example [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $margin -sort_by_slack] {
  set slack [get_property $path slack]
  set class [endpoint_class $path]
  if {![dict exists $worst $class]} {
    dict set worst $class $slack
    dict set counts $class 0
    dict set near $class 0
    dict set total $class 0.0
    dict set example $class "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  dict incr near $class
  if {$slack < 0.0} {
    dict incr counts $class
    dict set total $class [expr {[dict get $total $class] + $slack}]
  }
}

set failing 0
puts $stream [format "%-34s %8s %8s %8s %9s  %s" class failing "< $margin" worst tns "worst path"]
foreach class [lsort [dict keys $worst]] {
  puts $stream [format "%-34s %8d %8d %8.3f %9.3f  %s" $class [dict get $counts $class] \
    [dict get $near $class] [dict get $worst $class] [dict get $total $class] [dict get $example $class]]
  incr failing [dict get $counts $class]
}
puts $stream "failing endpoints $failing"
close $stream
puts "classes: $::env(MODE) $failing failing endpoints"
