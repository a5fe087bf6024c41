foreach name {DEF_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS CELL_LIB MACRO_LIBS SPEF_FILE SDC_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "enable: $name is not set"
  }
}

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
read_spef $::env(SPEF_FILE)

# The sign-off modes hold scan_en by case analysis. The flow's constraints
# leave it free with the tester's 5 ns, so its switch between shift and
# capture is timed here against the capture period.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SLACK FROM SCAN_EN
set failures 0
set ends [llength [find_timing_paths -from [get_ports scan_en] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1]]
if {$ends < 4000} {
  puts "enable: FAIL scan_en reaches $ends timed endpoints, expected every scan flop and clock gate"
  incr failures
}
foreach clock {clk hclk} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side \
                        -sort_by_slack] 0]
    if {$path eq ""} {
      puts "enable: FAIL no $check path from scan_en to $clock"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    puts [format "enable: %s %-4s %-5s %8.3f ns at %s" $::env(CORNER) $clock $check $slack \
            [get_full_name [get_property $path endpoint]]]
    if {$slack < 0.0} {
      puts "enable: FAIL $check slack from scan_en to $clock is negative at $::env(CORNER)"
      incr failures
    }
  }
}
puts "enable: $ends endpoints timed from scan_en"
if {$failures} {
  exit 1
}
puts "enable: $::env(CORNER) passed"
