# SCAN STITCHING
# Seven chains on clk and one on hclk, ordered by the places that global
# placement gave the flops. The clk flops are cut into seven strips of equal
# count from west to east. Each chain climbs the west half of its strip and
# comes back down the east half, so that both of its ports sit on the south
# edge. Falling-edge flops lead their chain, and no chain ends on the first
# stage of a synchronizer.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band_height [expr {round(30 * $dbu)}]

# CLOCK OF EACH FLOP
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_of_net($net) [$bterm getName]
        break
      }
    }
    if {[info exists clock_of_net($net)]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 951 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 952 "Cannot trace the clock through [$inst getName]."
    }
    set net [$input getNet]
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__(sdf|sedf)} $master]} {
    utl::error FLW 953 "Flop [$inst getName] ($master) is not a scan flop."
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [clock_port [$clock_pin getNet]] $x $y $falling]
}

# A synchronizer's first stage is its register meta, which feeds the data
# input of the second stage.
proc first_stage {inst} {
  if {![regexp {_sync\.meta\M} [$inst getName]]} {
    return 0
  }
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$q getNet] getITerms] {
    if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

# CHAIN ORDER
proc serpentine {members band_height ascending} {
  set keyed {}
  foreach member $members {
    lassign $member inst clock x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == ($ascending ? 0 : 1) ? $x : -$x}]
    lappend keyed [list $band $along $member]
  }
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  set result {}
  foreach entry $keyed {
    lappend result [lindex $entry 2]
  }
  return $result
}

proc chain_order {members band_height} {
  if {[llength $members] == 0} {
    utl::error FLW 956 "A scan chain has no flops."
  }
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set order [concat \
    [serpentine [lrange $members 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $members $half end] $band_height 0]]
  set falling {}
  set rising {}
  foreach member $order {
    if {[lindex $member 4]} {
      lappend falling $member
    } else {
      lappend rising $member
    }
  }
  set order [concat $falling $rising]
  if {[first_stage [lindex $order end 0]]} {
    for {set index [expr {[llength $order] - 2}]} {$index > 0} {incr index -1} {
      if {![first_stage [lindex $order $index 0]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

set core_flops {}
set fabric_flops {}
foreach flop $flops {
  switch [lindex $flop 1] {
    clk {lappend core_flops $flop}
    hclk {lappend fabric_flops $flop}
    default {utl::error FLW 954 "Flop [[lindex $flop 0] getName] runs on [lindex $flop 1]."}
  }
}

set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last] $band_height]
}
lappend chains [chain_order $fabric_flops $band_height]

# STITCHING
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm X] ne "NULL"} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach member [lindex $chains $chain] {
    set inst [lindex $member 0]
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net [$inst findITerm Q]]
  }

  # The scan output was tied low. Its tie goes, and a buffer beside the last
  # flop drives the port's net instead.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {[set driver [driver_of $out_net]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {[$driver_inst findITerm A] ne "NULL" && [[$driver_inst findITerm A] getNet] ne "NULL"} {
      set out_net [[$driver_inst findITerm A] getNet]
      continue
    }
    $driver disconnect
    set connected 0
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $driver_inst
    }
    break
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  foreach pin {VPWR VPB} {
    [$buffer findITerm $pin] connect [$block findNet VDD]
  }
  foreach pin {VGND VNB} {
    [$buffer findITerm $pin] connect [$block findNet VSS]
  }
  lassign [[lindex $chains $chain end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set members [lindex $chains $chain]
  utl::info FLW 955 "Chain $chain: [llength $members] flops on [lindex $members 0 1],\
    [[lindex $members 0 0] getName] to [[lindex $members end 0] getName]."
}
