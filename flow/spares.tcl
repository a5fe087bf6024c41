# SPARE MODULES
# Every 200 um tile of the core that holds logic gets one spare module for
# each 500 logic cells or part of them, at the centre of the cells it serves,
# and further modules go beside any logic cell still out of reach. A module
# is placed legally and fixed, its inputs are tied low and its outputs left
# open, so that a later change can be made on the metal layers alone. Its
# flops are sinks of the clock and the reset of the domain around them, and
# are never stitched into a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(200 * $dbu)}]

# The reach is 200 um on the final layout. Legalization, repair and the tree
# move logic cells after this step, by up to 72 um on the first 2.0 layout,
# so modules are placed to reach every cell within 150 um here.
set reach [expr {round(150 * $dbu)}]
set cells_per_module 500
set fabric_modules 3

# Row order of a module: role, master, tie cell that drives its inputs. Each
# tie cell sits in the middle of the half that it drives. The diode's pin is
# left open for a later net that needs antenna protection.
set module_cells {
  nand2_0 nand2_2       0
  nor2_0  nor2_2        0
  inv_0   inv_2         0
  and2    and2_2        0
  tie_0   conb_1        {}
  xor2    xor2_2        0
  a21oi   a21oi_2       0
  mux2    mux2_2        0
  delay   dlygate4sd3_1 0
  diode   diode_2       {}
  o21ai   o21ai_2       1
  nand2_1 nand2_2       1
  nor2_1  nor2_2        1
  inv_1   inv_2         1
  tie_1   conb_1        {}
  or2     or2_2         1
  flop_0  sdfrtp_1      1
  flop_1  sdfrtp_1      1
}
set flop_roles {flop_0 flop_1}

# LOGIC CELLS
# Taps, tie cells and the buffers that the flow adds are never the object of
# a functional change, so they neither call for a module nor count for one.
# Nor do the SRAM port gates, which belong to the SRAM clock branches and
# are moved beside their macro pins before the tree is built.
set flow_buffers {^(input|output|rebuffer|load_slew|wire|max_length|split|hold|clkbuf|clkload|clone|port_buffer|scan_out_driver)}

proc sram_port_gate {inst} {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach load [$gated getITerms] {
    if {[string match sky130_sram_* [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {tapvpwrvgnd|__fill|__decap|__diode|__conb} [$master getName]]} {
    continue
  }
  if {[regexp $flow_buffers [$inst getName]] || [string match spare_* [$inst getName]] || [sram_port_gate $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
  utl::error FLW 970 "No logic cells to place spare modules for."
}

# Global placement leaves some cells over a macro, where legalization will
# not keep them. Such a cell is taken at the nearest edge of the macro.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved_cells 0
set projected {}
foreach cell $logic {
  lassign $cell inst x y
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      incr moved_cells
      break
    }
  }
  lappend projected [list $inst $x $y]
}
set logic $projected

# CLOCK AND RESET OF EACH FLOP
proc root_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

set flops {}
foreach cell $logic {
  lassign $cell inst x y
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock_net [$clock_pin getNet]
  if {![info exists clock_of([$clock_net getName])]} {
    set clock_of([$clock_net getName]) [root_clock $clock_net]
  }
  set clock $clock_of([$clock_net getName])
  set reset_pin [$inst findITerm RESET_B]
  set reset_net [expr {$reset_pin eq "NULL" ? "NULL" : [$reset_pin getNet]}]
  lappend flops [list $inst $x $y $clock $reset_net]
}

# The reset of a spare flop is the net on the reset pin of the nearest flop
# of its clock. The reset synchronizer's own flops take the raw rst_n and
# are passed over.
proc nearest_flop {flops clock x y} {
  set best -1
  foreach flop $flops {
    lassign $flop inst flop_x flop_y flop_clock reset_net
    if {$flop_clock eq $clock} {
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

proc nearest_reset {flops clock x y} {
  set best -1
  set found NULL
  foreach flop $flops {
    lassign $flop inst flop_x flop_y flop_clock reset_net
    if {$flop_clock ne $clock || $reset_net eq "NULL" || [string match u_reset_sync.* [$inst getName]]} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set found $reset_net
    }
  }
  if {$found eq "NULL"} {
    utl::error FLW 978 "No flop on $clock has a reset net."
  }
  return $found
}

# Share of fabric-clock flops among the cells that a module serves
proc fabric_share {cells} {
  set core 0
  set fabric 0
  foreach cell $cells {
    set inst [lindex $cell 0]
    if {[info exists ::spare_domain([$inst getName])]} {
      if {$::spare_domain([$inst getName]) eq "hclk"} {
        incr fabric
      } elseif {$::spare_domain([$inst getName]) eq "clk"} {
        incr core
      }
    }
  }
  return [expr {$core + $fabric == 0 ? 0.0 : double($fabric) / ($core + $fabric)}]
}
foreach flop $flops {
  set ::spare_domain([[lindex $flop 0] getName]) [lindex $flop 3]
}

# MODULE CENTRES
set core [$block getCoreArea]
foreach cell $logic {
  lassign $cell inst x y
  set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
  lappend tile_cells($key) $cell
}

set centres {}
foreach key [lsort -dictionary [array names tile_cells]] {
  set cells [lsort -integer -index 1 $tile_cells($key)]
  set count [llength $cells]
  set modules [expr {($count + $cells_per_module - 1) / $cells_per_module}]
  for {set part 0} {$part < $modules} {incr part} {
    set share [lrange $cells [expr {$part * $count / $modules}] [expr {($part + 1) * $count / $modules - 1}]]
    set sum_x 0
    set sum_y 0
    foreach cell $share {
      incr sum_x [lindex $cell 1]
      incr sum_y [lindex $cell 2]
    }
    lappend centres [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}] [fabric_share $share]]
  }
}

# FREE SITES
# A site is taken by a fixed instance or a placement blockage, soft ones
# included, since those keep the macro channels for wires. Rows already stop
# a halo short of the macros.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
set row_height [expr {[lindex [lindex $rows 0] 4] - [lindex [lindex $rows 0] 2]}]

proc take {y x0 x1} {
  global taken
  lappend taken($y) [list $x0 $x1]
}

foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    lassign $row row_object x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      take $y0 [$box xMin] [$box xMax]
    }
  }
}

proc is_free {y x0 x1} {
  global taken
  if {![info exists taken($y)]} {
    return 1
  }
  foreach span $taken($y) {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# Site positions of each cell of a module along one row from x, or an empty
# list when the module does not fit within a stretch of twice its width. A
# padded cell keeps one free site on each side.
proc fit_module {row x widths pads} {
  set site_width $::spare_site_width
  lassign $row row_object row_x0 row_y row_x1
  set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
  set start $x
  set total 0
  foreach width $widths {
    incr total $width
  }
  set places {}
  foreach width $widths padded $pads {
    set pad [expr {$padded ? $site_width : 0}]
    while {$x + $width + 2 * $pad <= $row_x1 && ![is_free $row_y $x [expr {$x + $width + 2 * $pad}]]} {
      incr x $site_width
    }
    if {$x < $row_x0 || $x + $width + 2 * $pad > $row_x1 || $x - $start > 2 * $total} {
      return {}
    }
    lappend places [expr {$x + $pad}]
    incr x [expr {$width + 2 * $pad}]
  }
  return $places
}

# Padding follows the flow's rule: tie cells, and cells with six or more
# signal pins.
set widths {}
set pads {}
set module_width 0
foreach {role master_name tie} $module_cells {
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Spare cell master sky130_fd_sc_hd__$master_name is not loaded."
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  set padded [expr {$master_name eq "conb_1" || $signal_pins >= 6}]
  set masters($role) $master
  lappend widths [$master getWidth]
  lappend pads $padded
  incr module_width [expr {[$master getWidth] + ($padded ? 2 * $::spare_site_width : 0)}]
}

# PLACEMENT
# The centres are taken in turn. Once they are all placed, a further module
# goes beside the logic cell farthest from any, until every logic cell is
# within reach of one.
proc reach_of {logic count} {
  set worst 0
  set farthest {}
  foreach entry $logic {
    lassign $entry inst x y
    set nearest -1
    for {set module 0} {$module < $count} {incr module} {
      set distance [expr {abs($x - $::spare_x($module)) + abs($y - $::spare_y($module))}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest $entry
    }
  }
  return [list $worst $farthest]
}

# Each module takes two rows, one above the other: its first ten cells in
# the lower row and the rest in the upper one. Either half fits between the
# occlusion macros, where a whole module would not.
set lower_cells 10
set lower_width 0
set upper_width 0
set position 0
foreach width $widths padded $pads {
  set span [expr {$width + ($padded ? 2 * $::spare_site_width : 0)}]
  if {$position < $lower_cells} {
    incr lower_width $span
  } else {
    incr upper_width $span
  }
  incr position
}
set half_width [expr {max($lower_width, $upper_width)}]
foreach row $rows {
  lappend ::spare_rows_at([lindex $row 2]) $row
}
set ::spare_row_height $row_height

# The row segment directly above a stretch of a row, or an empty list.
proc upper_row {row from to} {
  set above [expr {[lindex $row 2] + $::spare_row_height}]
  if {![info exists ::spare_rows_at($above)]} {
    return {}
  }
  foreach candidate $::spare_rows_at($above) {
    if {[lindex $candidate 1] <= $from && [lindex $candidate 3] >= $to} {
      return $candidate
    }
  }
  return {}
}

set index 0
set added 0
set queue $centres
while {1} {
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] centre_x centre_y share
    set queue [lrange $queue 1 end]
    set start_x [expr {$centre_x - $half_width / 2}]
    set by_distance {}
    foreach row $rows {
      lassign $row row_object x0 y0 x1 y1
      if {$x1 - $x0 < $half_width} {
        continue
      }
      set gap_x [expr {$start_x < $x0 ? $x0 - $start_x : ($start_x + $half_width > $x1 ? $start_x + $half_width - $x1 : 0)}]
      lappend by_distance [list [expr {abs($y1 - $centre_y) + $gap_x}] $row]
    }
    set places {}
    foreach candidate [lsort -integer -index 0 $by_distance] {
      set row [lindex $candidate 1]
      lassign $row row_object x0 y0 x1 y1
      set from [expr {max($x0, min($start_x, $x1 - 2 * $half_width))}]
      set lower_places [fit_module $row $from [lrange $widths 0 $lower_cells-1] [lrange $pads 0 $lower_cells-1]]
      if {[llength $lower_places] == 0} {
        continue
      }

      # The upper half starts above the lower one, in a segment that spans
      # the module.
      set from [lindex $lower_places 0]
      set upper [upper_row $row $from [expr {$from + $half_width}]]
      if {[llength $upper] == 0} {
        continue
      }
      set upper_places [fit_module $upper $from [lrange $widths $lower_cells end] [lrange $pads $lower_cells end]]
      if {[llength $upper_places] > 0} {
        set places [concat $lower_places $upper_places]
        break
      }
    }
    if {[llength $places] == 0} {
      utl::error FLW 972 "No free sites for a spare module near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um."
    }

    set prefix [format "spare_%03d" $index]
    set position 0
    foreach {role master_name tie} $module_cells x $places padded $pads {
      set place_row [expr {$position < $lower_cells ? $row : $upper}]
      set place_y [lindex $place_row 2]
      set inst [odb::dbInst_create $block $masters($role) ${prefix}_$role]
      $inst setOrient [[lindex $place_row 0] getOrient]
      $inst setLocation $x $place_y
      $inst setPlacementStatus FIRM
      set pad [expr {$padded ? $::spare_site_width : 0}]
      take $place_y [expr {$x - $pad}] [expr {$x + [$masters($role) getWidth] + $pad}]
      set spare_cell($role) $inst
      incr position
    }

    # TIES
    foreach half {0 1} {
      set low($half) [odb::dbNet_create $block ${prefix}_low_$half]
      [$spare_cell(tie_$half) findITerm LO] connect $low($half)
    }
    foreach {role master_name tie} $module_cells {
      if {$tie eq ""} {
        continue
      }
      foreach iterm [$spare_cell($role) getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK RESET_B}} {
          continue
        }
        $iterm connect $low($tie)
      }
    }

    # Repair must neither size nor buffer a spare. The flops are left to the
    # tree builder, which refuses a fixed sink, and are kept after the tree.
    foreach {role master_name tie} $module_cells {
      if {$role ni $flop_roles} {
        $spare_cell($role) setDoNotTouch 1
      }
    }
    $low(0) setDoNotTouch 1
    $low(1) setDoNotTouch 1

    set first [expr {min([lindex $places 0], [lindex $places $lower_cells])}]
    set last 0
    foreach {role master_name tie} $module_cells {
      set last [expr {max($last, [[$spare_cell($role) getBBox] xMax])}]
    }
    set ::spare_x($index) [expr {($first + $last) / 2}]
    set ::spare_y($index) [expr {$y0 + $row_height}]
    set module_share($index) $share
    set module_flops($index) [list $spare_cell(flop_0) $spare_cell(flop_1)]
    set module_start($index) [list $first $y0]
    incr index
  }

  lassign [reach_of $logic $index] worst farthest
  if {$worst <= $reach} {
    break
  }
  if {$added == 40} {
    utl::error FLW 975 [format "%s at (%.1f, %.1f) um is %.1f um from the nearest spare module after %d added modules." \
      [[lindex $farthest 0] getName] [expr {[lindex $farthest 1] / double($dbu)}] [expr {[lindex $farthest 2] / double($dbu)}] \
      [expr {$worst / double($dbu)}] $added]
  }
  lassign $farthest inst x y
  set near {}
  foreach entry $logic {
    if {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) < $reach / 2} {
      lappend near $entry
    }
  }
  lappend queue [list $x $y [fabric_share $near]]
  incr added
}

# FLOP DOMAINS
# A module's flops run on hclk where most flops around it do. The register
# file is small, so the modules with the largest share of hclk flops are
# also put on hclk until there are enough for a change there, a
# synchronizer pair among them.
set by_share {}
for {set module 0} {$module < $index} {incr module} {
  lappend by_share [list $module $module_share($module)]
}
set fabric 0
foreach entry [lsort -real -decreasing -index 1 $by_share] {
  lassign $entry module share
  if {$share > 0.5 || ($fabric < $fabric_modules && $share > 0.0)} {
    set domain($module) hclk
    incr fabric
  } else {
    set domain($module) clk
  }
}
if {$fabric < $fabric_modules} {
  utl::error FLW 979 "Only $fabric spare modules lie among hclk flops."
}

# The flops join the tree as sinks only where a leaf cluster of their clock
# already stands, that is with a logic flop of the same clock within 100 um.
# Spare flops away from the registers, at the die edges or among the input
# logic in the west, stretched the builder's tree as the SRAM pins did (3.34
# to 4.09 ns at ss on the first 2.0 layout), so such a module has no flops.
set flop_reach [expr {round(100 * $dbu)}]

set flopless 0
set cells 0
for {set module 0} {$module < $index} {incr module} {
  set clock $domain($module)
  lassign $module_start($module) x y
  set nearest [nearest_flop $flops $clock $::spare_x($module) $::spare_y($module)]
  set count [expr {[llength $module_cells] / 3}]
  if {$nearest < 0 || $nearest > $flop_reach} {
    set tie_net [[[lindex $module_flops($module) 0] findITerm D] getNet]
    $tie_net setDoNotTouch 0
    foreach flop $module_flops($module) {
      odb::dbInst_destroy $flop
    }
    $tie_net setDoNotTouch 1
    incr count -[llength $module_flops($module)]
    incr flopless
    utl::info FLW 973 [format "spare_%03d at (%.2f, %.2f) um, %d cells, no flops, the nearest %s flop %.1f um away" \
      $module [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count $clock [expr {$nearest / double($dbu)}]]
  } else {
    set clock_net [[$block findBTerm $clock] getNet]
    set reset_net [nearest_reset $flops $clock $::spare_x($module) $::spare_y($module)]
    foreach flop $module_flops($module) {
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm RESET_B] connect $reset_net
    }
    utl::info FLW 973 [format "spare_%03d at (%.2f, %.2f) um, %d cells, flops on %s and %s" $module \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $count $clock [$reset_net getName]]
  }
  incr cells $count
}
global_connect

utl::info FLW 974 [format "Placed %d spare modules of %d cells for %d logic cells (%d taken off a macro), %d modules for reach alone, %d with flops on hclk, %d without flops, the farthest cell %.1f um from one." \
  $index $cells [llength $logic] $moved_cells $added $fabric $flopless [expr {$worst / double($dbu)}]]
