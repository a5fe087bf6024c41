# SPARE MODULES
# Every 200 um tile of the core that holds logic gets one spare module for
# each 500 logic cells or part of them, at the centre of the cells it serves.
# A module is placed legally and fixed, its inputs are tied low and its
# outputs left open, so that a later change can be made on the metal layers
# alone. Its flop is a sink of the clock that most of those cells' flops run
# on, and is never stitched into a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(200 * $dbu)}]
set reach [expr {round(200 * $dbu)}]
set cells_per_module 500

# Row order of a module: role, master, tie that drives its inputs. Each tie
# cell sits in the middle of the half that it drives.
set module_cells {
  nand2_0 nand2_2  0
  nor2_0  nor2_2   0
  inv_0   inv_2    0
  and2    and2_2   0
  tie_0   conb_1   {}
  xor2    xor2_2   0
  a21oi   a21oi_2  0
  mux2    mux2_2   0
  o21ai   o21ai_2  1
  nand2_1 nand2_2  1
  nor2_1  nor2_2   1
  tie_1   conb_1   {}
  inv_1   inv_2    1
  or2     or2_2    1
  flop    sdfxtp_1 1
}

# LOGIC CELLS
# Taps, tie cells and the buffers that the flow adds are never the object of
# a functional change, so they neither call for a module nor count for one.
set flow_buffers {^(input|output|rebuffer|load_slew|wire|max_length|split|hold|clkbuf|clkload|clone|port_buffer)}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {tapvpwrvgnd|__fill|__decap|__diode|__conb} [$master getName]]} {
    continue
  }
  if {[regexp $flow_buffers [$inst getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
  utl::error FLW 970 "No logic cells to place spare modules for."
}

# CLOCK OF A FLOP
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
    set votes [dict create clk 0 hclk 0]
    foreach cell $share {
      lassign $cell inst x y
      incr sum_x $x
      incr sum_y $y
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock [root_clock [$clock_pin getNet]]
        if {[dict exists $votes $clock]} {
          dict incr votes $clock
        }
      }
    }
    set clock [expr {[dict get $votes hclk] > [dict get $votes clk] ? "hclk" : "clk"}]
    lappend centres [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}] $clock]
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
# list when the module does not fit within a stretch of twice its width.
# A tie cell keeps one free site on each side.
proc fit_module {row x widths ties} {
  set site_width $::spare_site_width
  lassign $row row_object row_x0 row_y row_x1
  set x [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
  set start $x
  set total 0
  foreach width $widths {
    incr total $width
  }
  set places {}
  foreach width $widths tie $ties {
    set pad [expr {$tie ? $site_width : 0}]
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

set widths {}
set ties {}
set module_width 0
foreach {role master_name tie} $module_cells {
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "Spare cell master sky130_fd_sc_hd__$master_name is not loaded."
  }
  set masters($role) $master
  lappend widths [$master getWidth]
  lappend ties [expr {$master_name eq "conb_1"}]
  incr module_width [$master getWidth]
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

set index 0
set added 0
set queue $centres
while {1} {
  while {[llength $queue] > 0} {
    set centre [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lassign $centre centre_x centre_y clock
    set start_x [expr {$centre_x - $module_width / 2}]
    set by_distance {}
    foreach row $rows {
      lassign $row row_object x0 y0 x1 y1
      if {$x1 - $x0 < 2 * $module_width} {
        continue
      }
      set gap_x [expr {$start_x < $x0 ? $x0 - $start_x : ($start_x + $module_width > $x1 ? $start_x + $module_width - $x1 : 0)}]
      lappend by_distance [list [expr {abs(($y0 + $y1) / 2 - $centre_y) + $gap_x}] $row]
    }
    set places {}
    foreach candidate [lsort -integer -index 0 $by_distance] {
      set row [lindex $candidate 1]
      lassign $row row_object x0 y0 x1 y1
      set from [expr {max($x0, min($start_x, $x1 - 2 * $module_width))}]
      set places [fit_module $row $from $widths $ties]
      if {[llength $places] > 0} {
        break
      }
    }
    if {[llength $places] == 0} {
      utl::error FLW 972 "No free sites for a spare module near ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um."
    }

    set prefix [format "spare_%03d" $index]
    set orient [[lindex $row 0] getOrient]
    foreach {role master_name tie} $module_cells x $places {
      set inst [odb::dbInst_create $block $masters($role) ${prefix}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      take $y0 $x [expr {$x + [$masters($role) getWidth]}]
      set spare_cell($role) $inst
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
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
          continue
        }
        $iterm connect $low($tie)
      }
    }
    [$spare_cell(flop) findITerm CLK] connect [[$block findBTerm $clock] getNet]

    # Repair must neither size nor buffer a spare. The flop is left to the tree
    # builder, which refuses a fixed sink, and is kept after the tree.
    foreach {role master_name tie} $module_cells {
      if {$role ne "flop"} {
        $spare_cell($role) setDoNotTouch 1
      }
    }
    $low(0) setDoNotTouch 1
    $low(1) setDoNotTouch 1

    set first [lindex $places 0]
    set last [expr {[lindex $places end] + [$masters(flop) getWidth]}]
    set ::spare_x($index) [expr {($first + $last) / 2}]
    set ::spare_y($index) [expr {$y0 + $row_height / 2}]
    utl::info FLW 973 [format "%s at (%.2f, %.2f) um, %d cells, flop on %s" $prefix \
      [expr {$first / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {[llength $module_cells] / 3}] $clock]
    incr index
  }

  lassign [reach_of $logic $index] worst farthest
  if {$worst <= $reach} {
    break
  }
  if {$added == 10} {
    utl::error FLW 975 [format "%s is %.1f um from the nearest spare module after %d added modules." \
      [[lindex $farthest 0] getName] [expr {$worst / double($dbu)}] $added]
  }
  lassign $farthest inst x y
  set votes [dict create clk 0 hclk 0]
  foreach entry $logic {
    lassign $entry near near_x near_y
    set clock_pin [$near findITerm CLK]
    if {abs($near_x - $x) + abs($near_y - $y) < $reach / 2 && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set clock [root_clock [$clock_pin getNet]]
      if {[dict exists $votes $clock]} {
        dict incr votes $clock
      }
    }
  }
  set clock [expr {[dict get $votes hclk] > [dict get $votes clk] ? "hclk" : "clk"}]
  lappend queue [list $x $y $clock]
  incr added
}
global_connect

utl::info FLW 974 [format "Placed %d spare modules of %d cells for %d logic cells, %d of them for reach alone, the farthest cell %.1f um from one." \
  $index [expr {$index * [llength $module_cells] / 3}] [llength $logic] $added [expr {$worst / double($dbu)}]]
