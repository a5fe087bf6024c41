# BRANCH BALANCE
# The builder balances each of its nets alone, so the branches below the
# taps, below every clock gate and to the SRAM pins arrive at different
# times. From the root down, every branch that ends early gets delay cells
# ahead of its driver, until its latest sink is within the tolerance of the
# latest sink of the clock. Arrivals are taken at the slow corner.
set ::balance_tolerance 0.06
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.80
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.47
  sky130_fd_sc_hd__clkbuf_2        0.17
  sky130_fd_sc_hd__clkbuf_1        0.12
}

proc tree_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clk)?(buf|inv)|__clkdlybuf|__s?dlclkp_} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      lappend loads [list $pin [get_nets -of_objects $output]]
    }
  }
  return $loads
}

# Latest sink arrival below a net.
proc latest_below {net} {
  set latest 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clk)?(buf|inv)|__clkdlybuf|__s?dlclkp_} [get_property $cell ref_name]]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set latest [expr {max($latest, [latest_below [get_nets -of_objects $output]])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

proc pad_branch {pin net target} {
  global balance_tolerance delay_cells
  set lag [expr {$target - [latest_below $net]}]
  if {$lag <= $balance_tolerance} {
    return 0
  }
  # Trunk cells are kept from changes, which would also stop the insertion
  # ahead of them.
  set driver [get_cells -of_objects $pin]
  unset_dont_touch $driver
  set pads {}
  while {$lag > $balance_tolerance && [llength $pads] < 8} {
    set fitting {}
    foreach {cell delay} $delay_cells {
      if {$delay <= $lag + $balance_tolerance / 2} {
        lappend fitting $cell
      }
    }
    if {[llength $fitting] == 0} {
      break
    }
    set pad [insert_buffer -buffer_cell [lindex $fitting 0] -load_pins $pin \
      -location [pin_location $pin] -buffer_name clk_pad -net_name clk_pad]
    lappend pads $pad
    set pin [get_pins -of_objects $pad -filter "direction == input"]
    estimate_parasitics -placement
    set lag [expr {$target - [latest_below $net]}]

    # A delay cell ahead of a large inverter is slower than its nominal
    # delay, so a pad that overshoots is swapped for the next smaller cell.
    foreach smaller [lrange $fitting 1 end] {
      if {$lag >= -$balance_tolerance / 2} {
        break
      }
      replace_cell $pad $smaller
      estimate_parasitics -placement
      set lag [expr {$target - [latest_below $net]}]
    }
  }
  foreach cell [concat $driver $pads] {
    set_dont_touch $cell
  }
  return [llength $pads]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc balance_tree {net target} {
  set pads 0
  foreach load [tree_loads $net] {
    lassign $load pin child
    incr pads [pad_branch $pin $child $target]
    incr pads [balance_tree $child $target]
  }
  return $pads
}

estimate_parasitics -placement
foreach clock {clk hclk} {
  set root [get_nets -of_objects [get_ports $clock]]
  set target [latest_below $root]
  set pads [balance_tree $root $target]
  set sinks [all_registers -clock $clock -clock_pins]
  set earliest $target
  foreach pin $sinks {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  utl::info FLW 941 [format "%s: %d delay cells, sinks from %.3f to %.3f ns at the slow corner." \
    $clock $pads $earliest [latest_below $root]]
}
