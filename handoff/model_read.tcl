foreach name {LATE_LIB EARLY_LIB SDC_FILE LOAD WRAPPER MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "model: FAIL $name is not set"
    exit 1
  }
}
set label "model $::env(MODE) $::env(CORNER)"

# VIEWS
# The chip reads the late view for max paths and the early view for min
# paths, as OpenSTA does with read_liberty -max and -min.
proc library_name {path} {
  set stream [open $path]
  gets $stream line
  close $stream
  if {![regexp {^library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    puts "model: FAIL $path does not open with a library group"
    exit 1
  }
  return $name
}
set late [library_name $::env(LATE_LIB)]
set early [library_name $::env(EARLY_LIB)]
if {$late eq $early} {
  puts "model: FAIL $label: both views are named $late"
  exit 1
}
read_liberty -max $::env(LATE_LIB)
read_liberty -min $::env(EARLY_LIB)
set cell [get_lib_cells $late/c2d]

# ONE-INSTANCE CHIP
# Each port of the model is wired to a chip port of the same name.
set names {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    $members finish
    set indices [lsort -integer $indices]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish
set stream [open $::env(WRAPPER) w]
puts $stream "module chip ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  c2d u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $::env(WRAPPER)
link_design chip

# CLOCKS AND PORT CONDITIONS
# Only the clocks are taken from the block's constraints. The model counts
# from the edge at its clock pins, so the clocks are propagated to them. Every
# port is given delays against every clock, and the clocks are kept apart so
# that each arc is timed against its own clock only.
set stream [open $::env(SDC_FILE)]
foreach line [split [read $stream] "\n"] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $stream
set_propagated_clock [all_clocks]
set groups {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend groups -group $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach object [all_inputs] {
  if {[get_full_name $object] ni $clock_ports} {
    lappend data_inputs $object
  }
}
set_clock_groups -asynchronous {*}$groups
set_load $::env(LOAD) [all_outputs]
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# PORT FIGURES
# The same figures as the block's own, read from the chip's paths through the
# model: a check's margin at the model pin, or the arrival at the chip port.
set ports {}
foreach object [get_ports *] {
  lappend ports [get_full_name $object]
}
set figures 0
foreach port [lsort -dictionary $ports] {
  set object [get_ports $port]
  if {$port in $clock_ports} {
    puts "model: $port clock"
    continue
  }
  set found 0
  if {[get_property $object direction] eq "input"} {
    foreach rf {rise fall} {
      foreach {check side} {setup max hold min} {
        set worst [dict create]
        foreach path [find_timing_paths -${rf}_from $object -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1] {
          set clock [$path target_clk]
          if {$clock eq "NULL" || ![$path is_check]} {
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
          puts [format "model: %s %s %s %s %.5f" $port $check $name $rf [sta::time_sta_ui $figure]]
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
            puts [format "model: %s %s %s %s %.5f" $port $kind [get_name $clock] $rf \
                    [sta::time_sta_ui [$path data_arrival_time]]]
            incr figures
            set found 1
          }
        }
      }
    }
  }
  if {!$found} {
    puts "model: $port none"
  }
}
puts "model: $label: $figures port figures at [llength $ports] ports"
