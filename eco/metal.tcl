source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc
set block [ord::get_db_block]
set started [clock seconds]

# QUERIES
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "rev1: [llength $found] cells match $pattern, not one"
  }
  lindex $found 0
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "rev1: [$inst getName] $pin is on no net"
  }
  $iterm getNet
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "rev1: net [$net getName] has no driver"
}

# Back through buffers and inverters to the first other driver: the net
# there and the number of inversions on the way.
proc trace_back {net} {
  set inversions 0
  while 1 {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_} $master]} {
      incr inversions
    } elseif {![regexp {__(clk)?buf_} $master]} {
      return [list $net $inversions]
    }
    set net [pin_net $inst A]
  }
}

proc spare {module role master} {
  set inst [[ord::get_db_block] findInst ${module}_$role]
  if {$inst eq "NULL"} {
    error "rev1: spare cell ${module}_$role is missing"
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
    error "rev1: ${module}_$role is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "rev1: ${module}_$role [[$iterm getMTerm] getName] already drives [$net getName]"
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ni {CLK RESET_B}
        && ![string match ${module}_low_* [$net getName]]} {
      error "rev1: ${module}_$role [[$iterm getMTerm] getName] is on [$net getName], not a tie net"
    }
  }
  return $inst
}

# EDITS
# Every net that gains or loses a pin is recorded, so that its wires are
# taken out and routed again.
set changed {}

proc touch {net} {
  global changed
  if {$net ne "NULL" && [$net getName] ni $changed} {
    lappend changed [$net getName]
  }
}

proc wire_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "rev1: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}

# THE CORE'S NETS
# read_valid and read_done load issue and read, and l2_check is a register
# of its own. The shadow registers' clock gate is enabled by load.
set issue [pin_net [find_inst {u_row_cache.read_valid$*}] D]
set read [pin_net [find_inst {u_row_cache.read_done$*}] D]
set l2_check [pin_net [find_inst {u_row_cache.l2_check$*}] Q]
set load [pin_net [find_inst u_cfg_sync.u_cg_shadow.u_cell] GATE]
if {[pin_net [find_inst u_row_cache.u_read_gate.u_cell] GATE] ne $issue} {
  error "rev1: the read stage's clock gate is not enabled by the net at read_valid"
}
foreach net [list $issue $read $l2_check $load] {
  puts "rev1: found [$net getName]"
}

# THE STATUS READ
# valid_sync enters the read multiplexer in one AND term. Its partners in
# that term select STATUS.
set valid_sync [pin_net [find_inst {u_regs.u_valid_sync.q$*}] Q]
set term {}
foreach iterm [$valid_sync getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend term $iterm
  }
}
if {[llength $term] != 1 || ![regexp {__a\d+oi?_} [[[[lindex $term 0] getInst] getMaster] getName]]} {
  error "rev1: valid_sync does not enter one AND-OR gate"
}
set term [lindex $term 0]
set group [string index [[$term getMTerm] getName] 0]
set select {}
foreach iterm [[$term getInst] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[string index $pin 0] eq $group && $iterm ne $term && [$iterm isInputSignal]} {
    lappend select [$iterm getNet]
  }
}
if {[llength $select] != 2} {
  error "rev1: the STATUS term has [llength $select] select inputs, not two"
}
puts "rev1: STATUS select [lmap net $select {$net getName}] beside valid_sync in [[$term getInst] getName]"

# Bit 2 leaves the multiplexer through a NOR of its data and the inverted
# read strobe. The strobe is the input that it shares with bit 1's last gate.
proc output_gate {bit} {
  set port [[ord::get_db_block] findBTerm "ahb_hrdata\[$bit\]"]
  lassign [trace_back [$port getNet]] net inversions
  list [[driver_of $net] getInst] $inversions
}
lassign [output_gate 2] read_nor inversions
if {[[$read_nor getMaster] getName] ne "sky130_fd_sc_hd__nor2_1" || $inversions % 2} {
  error "rev1: ahb_hrdata\[2\] does not come from a NOR through an even number of inverters"
}
lassign [output_gate 1] bit1_gate inversions
set bit1_roots {}
foreach iterm [$bit1_gate getITerms] {
  if {[$iterm isInputSignal]} {
    lappend bit1_roots [trace_back [$iterm getNet]]
  }
}
set data_pin ""
foreach pin {A B} {
  lassign [trace_back [pin_net $read_nor $pin]] root inversions
  foreach bit1_root $bit1_roots {
    if {[lindex $bit1_root 0] eq $root && ($inversions - [lindex $bit1_root 1]) % 2} {
      set data_pin [expr {$pin eq "A" ? "B" : "A"}]
    }
  }
}
if {$data_pin eq ""} {
  error "rev1: no input of [$read_nor getName] carries the read strobe of bit 1 inverted"
}
set data [pin_net $read_nor $data_pin]
puts "rev1: ahb_hrdata\[2\] data [$data getName] at [$read_nor getName] $data_pin"

# SPARE CELLS
set not_late_nand [spare spare_044 nand2_0 nand2_2]
set not_late_or   [spare spare_044 or2 or2_2]
set late_flop     [spare spare_046 flop_0 sdfrtp_1]
set late_inv      [spare spare_046 inv_0 inv_2]
set late_aoi      [spare spare_046 a21oi a21oi_2]
set meta_flop     [spare spare_048 flop_0 sdfrtp_1]
set sync_flop     [spare spare_048 flop_1 sdfrtp_1]
set select_and    [spare spare_048 and2 and2_2]
set data_inv      [spare spare_048 inv_0 inv_2]
set data_aoi      [spare spare_048 a21oi a21oi_2]
if {[pin_net $meta_flop CLK] ne [pin_net $sync_flop CLK]} {
  error "rev1: the synchronizer flops of spare_048 are on different clock nets"
}

# CELLS BEFORE THE CHANGE
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

source [file join $::env(FLOW_SCRIPTS) global_route.tcl]
global_route -start_incremental

# LATE COLOR
# not_late = !(issue & l2_check) | read, and the register's next state is
# !(load | (!color_late & not_late)).
set issue_checked_n [new_net u_row_cache.rev1_issue_checked_n]
wire_pin $not_late_nand A $issue
wire_pin $not_late_nand B $l2_check
wire_pin $not_late_nand Y $issue_checked_n
set not_late [new_net u_row_cache.rev1_not_late]
wire_pin $not_late_or A $issue_checked_n
wire_pin $not_late_or B $read
wire_pin $not_late_or X $not_late

set color_late [new_net u_cfg_sync.color_late]
set color_late_n [new_net u_cfg_sync.rev1_color_late_n]
set color_late_next [new_net u_cfg_sync.rev1_color_late_next]
wire_pin $late_inv A $color_late
wire_pin $late_inv Y $color_late_n
wire_pin $late_aoi A1 $color_late_n
wire_pin $late_aoi A2 $not_late
wire_pin $late_aoi B1 $load
wire_pin $late_aoi Y $color_late_next
wire_pin $late_flop D $color_late_next
wire_pin $late_flop Q $color_late

# SYNCHRONIZER
set meta [new_net u_regs.u_late_sync.meta]
set late_sync [new_net u_regs.u_late_sync.q]
wire_pin $meta_flop D $color_late
wire_pin $meta_flop Q $meta
wire_pin $sync_flop D $meta
wire_pin $sync_flop Q $late_sync

# STATUS BIT 2
# The NOR's data input becomes !((select & late_sync) | !data).
set status_select [new_net u_regs.rev1_status_select]
set data_n [new_net u_regs.rev1_read_data_2_n]
set data_gated [new_net u_regs.rev1_read_data_2]
wire_pin $select_and A [lindex $select 0]
wire_pin $select_and B [lindex $select 1]
wire_pin $select_and X $status_select
wire_pin $data_inv A $data
wire_pin $data_inv Y $data_n
wire_pin $data_aoi A1 $status_select
wire_pin $data_aoi A2 $late_sync
wire_pin $data_aoi B1 $data_n
wire_pin $data_aoi Y $data_gated
wire_pin $read_nor $data_pin $data_gated

# SCAN CHAINS
# A group of spare flops goes into its clock's chain after a chain flop
# near it. A flop on the group's own clock leaf, with a successor on that
# leaf too, is preferred, since the new scan paths then have no skew, and
# each other leaf costs 500 um. No synchronizer's first stage leads the
# group.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_root {net} {
  global root_of
  set start $net
  while {![info exists root_of($net)] && [llength [$net getBTerms]] == 0} {
    set inst [[driver_of $net] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [pin_net $inst [[$input getMTerm] getName]]
  }
  if {![info exists root_of($net)]} {
    set root_of($net) [[lindex [$net getBTerms] 0] getName]
  }
  set root_of($start) $root_of($net)
}

proc link_chain {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaf [pin_net $first CLK]
  set clock [clock_root $leaf]
  set leaf_cost [expr {500 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [centre $first] x y
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]
        || [string match *_sync.meta* [$inst getName]] || [string match *_sync.q\$* [$inst getName]]} {
      continue
    }
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL" || [llength [[$q getNet] getBTerms]] > 0
        || [clock_root [pin_net $inst CLK]] ne $clock} {
      continue
    }
    set successors {}
    foreach load [[$q getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend successors [$load getInst]
      }
    }
    if {[llength $successors] != 1} {
      continue
    }
    set next [lindex $successors 0]
    lassign [centre $inst] inst_x inst_y
    lassign [centre $next] next_x next_y
    set cost [expr {abs($inst_x - $x) + abs($inst_y - $y) + abs($next_x - $x) + abs($next_y - $y)}]
    foreach neighbour [list $inst $next] {
      if {[pin_net $neighbour CLK] ne $leaf} {
        set cost [expr {$cost + $leaf_cost}]
      }
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $next]
    }
  }
  if {$best eq ""} {
    error "rev1: no chain flop of $clock can lead [$first getName]"
  }
  lassign $best cost before after
  set scan_enable [pin_net $before SCE]
  wire_pin $first SCD [pin_net $before Q]
  foreach flop $flops {
    wire_pin $flop SCE $scan_enable
  }
  foreach flop [lrange $flops 1 end] previous [lrange $flops 0 end-1] {
    wire_pin $flop SCD [pin_net $previous Q]
  }
  wire_pin $after SCD [pin_net $last Q]
  puts [format "rev1: chain link %s (%s) -> %s -> %s (%s), %s" [$before getName] \
    [[pin_net $before CLK] getName] [join [lmap flop $flops {$flop getName}] " -> "] [$after getName] \
    [[pin_net $after CLK] getName] [[pin_net $first CLK] getName]]
}

link_chain [list $late_flop]
link_chain [list $meta_flop $sync_flop]

# REVISION BIT 0
# Its net moves from the LO pin to the HI pin of its own tie cell. The HI
# pin's net from synthesis has no other pin, and it goes to LO in exchange.
set tie [find_inst {u_regs.g_revision\[0\].u_tie.u_cell}]
set revision_net [pin_net $tie LO]
set open_net [[$tie findITerm HI] getNet]
if {$open_net ne "NULL" && [llength [$open_net getITerms]] + [llength [$open_net getBTerms]] > 1} {
  error "rev1: the HI pin of [$tie getName] drives [$open_net getName], which has other pins"
}
$tie setDoNotTouch 0
$revision_net setDoNotTouch 0
[$tie findITerm LO] disconnect
if {$open_net ne "NULL"} {
  [$tie findITerm HI] disconnect
  [$tie findITerm LO] connect $open_net
}
[$tie findITerm HI] connect $revision_net
touch $revision_net
$tie setDoNotTouch 1

# The spares in use are kept from any later repair, as before.
foreach inst [list $not_late_nand $not_late_or $late_flop $late_inv $late_aoi $meta_flop $sync_flop \
    $select_and $data_inv $data_aoi] {
  $inst setDoNotTouch 1
}
puts "rev1: [llength $changed] nets change their pins: [lsort $changed]"
set stream [open $::env(RESULTS_DIR)/6_rev1_nets.txt w]
puts $stream [join [lsort $changed] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/6_rev1_registers.txt w]
puts $stream "[$late_flop getName] u_cfg_sync.color_late"
puts $stream "[$meta_flop getName] u_regs.u_late_sync.meta"
puts $stream "[$sync_flop getName] u_regs.u_late_sync.q"
close $stream
set stream [open $::env(RESULTS_DIR)/6_rev1_spares.txt w]
foreach inst [list $not_late_nand $not_late_or $late_flop $late_inv $late_aoi $meta_flop $sync_flop \
    $select_and $data_inv $data_aoi] {
  puts $stream [$inst getName]
}
close $stream

# ROUTING
# The wires of the changed nets come out, and the router puts them back on
# met1 to met4 beside the untouched wiring.
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

source [file join $::env(FLOW_SCRIPTS) detail_route.tcl]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_rev1_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# ANTENNAS
# A new net that breaks the rule would take its module's diode. Without one
# in reach the change cannot be made on metal alone.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_rev1_antennas.log]} {
  error "rev1: the route breaks antenna rules (5_rev1_antennas.log)"
}

# ROUTE CHECK
drt::check_drc -output_file $::env(REPORTS_DIR)/5_rev1_drc.rpt
set stream [open $::env(REPORTS_DIR)/5_rev1_drc.rpt]
set report [read $stream]
close $stream
set markers [regexp -all -line {^violation type:} $report]
if {$markers > 0} {
  error "rev1: the route has $markers DRC violations (5_rev1_drc.rpt)"
}
if {[string trim $report] ne ""} {
  error "rev1: 5_rev1_drc.rpt holds lines that are not violations"
}
if {![design_is_routed]} {
  error "rev1: the route has unrouted nets"
}

# BASE LAYERS
# Every cell of 2.0 must stand as it stood, and no cell may come or go.
set cells_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    error "rev1: cell $name was added, moved or changed by the route, which would change a base layer"
  }
  incr cells_after
}
if {$cells_after != [dict size $cells_before]} {
  error "rev1: [expr {[dict size $cells_before] - $cells_after}] cells were removed"
}
puts "rev1: route clean, $cells_after cells unchanged, no DRC or antenna violations"

# DATABASE
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "rev1: [expr {[clock seconds] - $started}] s"
