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

# The load is set before anything is timed. Once the parasitics of a net are
# reduced, the timer keeps them through a later set_load on its port.
if {[info exists ::env(OUTPUT_LOAD)]} {
  set_load $::env(OUTPUT_LOAD) [all_outputs]
  puts "check: $label: output load $::env(OUTPUT_LOAD) pF"
}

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

# PORT FIGURES
# Every port as the timing model gives it, from an ideal edge at the clock
# port. Setup is the data delay from the port to the capture pin less that
# pin's clock arrival, plus the setup or recovery time. Hold is the clock
# arrival less the data delay, plus the hold or removal time. The late and
# early output figures are the arrivals at the port at the output load.
if {[info exists ::env(PORT_FIGURES)]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
    puts "clock: [get_name $clock] [join $sources]"
    lappend clock_ports {*}$sources
  }

  # An input that the constraints bound by set_max_delay alone gets an input
  # delay here, because the model writer times every input from an edge.
  foreach name $missing {
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports [string trim $name]]
  }

  set ports {}
  foreach object [get_ports *] {
    lappend ports [get_full_name $object]
  }
  set figures 0
  foreach port [lsort -dictionary $ports] {
    set object [get_ports $port]
    set found 0
    if {$port in $clock_ports} {
      puts "port: $port clock"
      continue
    }

    if {[get_property $object direction] eq "input"} {
      foreach rf {rise fall} {
        foreach {check side} {setup max hold min} {
          set worst [dict create]
          foreach path [find_timing_paths -${rf}_from $object -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [$path target_clk]
            if {[$path is_output_delay]} {
              puts "check: FAIL $label: $port reaches [get_full_name [get_property $path endpoint]] through no register"
              incr failures
              continue
            }
            # Ends of set_max_delay without a capture register have no clock.
            if {$clock eq "NULL"} {
              continue
            }
            set points [get_property $path points]
            set inside [expr {[$path data_arrival_time] - [sta::time_ui_sta [get_property [lindex $points 0] arrival]]}]
            set figure [expr {$side eq "max" ? $inside - [$path target_clk_delay] + [$path margin]
                                             : [$path target_clk_delay] - $inside + [$path margin]}]
            set name [get_name $clock]
            if {![dict exists $worst $name] || $figure > [dict get $worst $name]} {
              dict set worst $name $figure
            }
          }
          dict for {name figure} $worst {
            puts [format "port: %s %s %s %s %.5f" $port $check $name $rf [sta::time_sta_ui $figure]]
            incr figures
            set found 1
          }
        }
      }
    } else {
      foreach clock [all_clocks] {
        foreach rf {rise fall} {
          foreach {kind side} {late_output max early_output min} {
            set path [lindex [find_timing_paths -from $clock -${rf}_to $object -path_delay $side] 0]
            if {$path ne ""} {
              puts [format "port: %s %s %s %s %.5f" $port $kind [get_name $clock] $rf \
                      [sta::time_sta_ui [$path data_arrival_time]]]
              incr figures
              set found 1
            }
          }
        }
      }
      foreach side {max min} {
        foreach rf {rise fall} {
          puts [format "slew: %s %s %s %.5f" $port $side $rf [get_property $object slew_${side}_$rf]]
        }
      }
    }
    if {!$found} {
      puts "port: $port none"
    }
  }
  puts "check: $label: $figures port figures at [llength $ports] ports"
}

if {$failures} {
  puts "check: $label FAILED"
  exit 1
}
puts "check: $label passed"
