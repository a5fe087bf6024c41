foreach name {CELL_LIB MACRO_LIBS NETLIST SPEF_FILE SDC_FILE MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "check: FAIL $name is not set"
    exit 1
  }
}
set failures 0
set label "$::env(MODE) $::env(CORNER)"

# LIBRARIES, NETLIST AND PARASITICS
read_liberty $::env(CELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design c2d
read_spef $::env(SPEF_FILE)

# Drivers without loads (unread inputs, spare carry outputs, antenna loads)
# have no wire and no parasitics. Any other unannotated driver fails.
sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unloaded 0
foreach line [lrange [split $report "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [[get_pins $name] net]
  }
  if {$net ne "NULL" && [llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    puts "check: FAIL $label: $name drives loads without parasitics"
    incr failures
  } else {
    incr unloaded
  }
}
puts "check: $label: $unloaded unannotated drivers, none with a load"

# CONSTRAINTS
# A query that matches nothing is only a warning to the timer, so the make
# rule fails on any warning between these two lines.
puts "check: reading $::env(SDC_FILE)"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "check: FAIL $label: $message"
  exit 1
}
puts "check: constraints read"

sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $report] ne ""} {
  foreach line [split [string trim $report] "\n"] {
    puts "check: FAIL $label: $line"
  }
  incr failures
}

# rst_n in functional mode is bounded by set_max_delay alone, with no input
# delay, so ports without one are listed but do not fail.
sta::with_output_to_variable report {check_setup -verbose -no_input_delay}
set missing [lrange [split [string trim $report] "\n"] 1 end]
puts "check: $label: inputs without an input delay: [expr {[llength $missing] ? [string trim [join $missing]] : "none"}]"

# SLACK
proc worst {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return [list "" "" ""]
  }
  list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

lassign [split [expr {[info exists ::env(SIGNOFF_SLACK)] ? $::env(SIGNOFF_SLACK) : ""}] ","] signoff_setup signoff_hold
foreach {check side reference} [list setup max $signoff_setup hold min $signoff_hold] {
  lassign [worst $side] slack start end
  if {$slack eq ""} {
    puts "check: FAIL $label: no $check path"
    incr failures
    continue
  }
  set line [format "check: %s %s slack %+.3f ns" $label $check $slack]
  if {$reference ne ""} {
    append line [format ", sign-off %+.3f ns, difference %+.3f ns" $reference [expr {$slack - $reference}]]
  }
  puts "$line ($start to $end)"
}

# PORT ARCS
# Each figure counts from the clock edge at the clk or hclk port, at the
# port conditions of the constraints, for comparison with the timing model.
if {[info exists ::env(PORTS)]} {
  foreach port $::env(PORTS) {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -from $object -path_delay $side -sort_by_slack] 0]
        set points [get_property $path points]
        set at_port [sta::time_ui_sta [get_property [lindex $points 0] arrival]]
        set inside [expr {[$path data_arrival_time] - $at_port}]
        set latest [expr {[$path data_required_time] - $inside}]
        set edge [expr {$side eq "max" ? [[$path target_clk] period] : 0.0}]
        set figure [expr {$side eq "max" ? $edge - $latest : $latest - $edge}]
        puts [format "port: %s %s %s %.4f" $port $check [get_name [$path target_clk]] [sta::time_sta_ui $figure]]
        puts [format "arrival: %s %s %.4f" $port $side [sta::time_sta_ui $at_port]]
      }
    } else {
      foreach {check side} {clock_to_output_max max clock_to_output_min min} {
        set path [lindex [find_timing_paths -to $object -path_delay $side -sort_by_slack] 0]
        puts [format "port: %s %s %s %.4f" $port $check [get_name [get_property $path startpoint_clock]] \
          [sta::time_sta_ui [$path data_arrival_time]]]
      }
    }
  }
}

if {$failures} {
  puts "check: $label FAILED"
  exit 1
}
puts "check: $label passed"
