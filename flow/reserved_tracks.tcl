# RESERVED MET4 TRACKS
# Every fourth met4 track, from the first, stays empty over the standard-cell
# area for chip nets that cross the block. A blockage as wide as a minimum
# wire covers each one, broken only where a macro and its halo stand. It runs
# on through the core margin to the die edge, where the chip wire enters, so
# that no pin access wire of a port takes the track there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[[ord::get_db] getTech] findLayer met4]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set half_width [expr {[$met4 getWidth] / 2}]
set tracks [[$block findTrackGrid $met4] getGridX]
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}

set count 0
foreach {x skip1 skip2 skip3} $tracks {
  if {$x - $half_width < [$core xMin] || $x + $half_width > [$core xMax]} {
    continue
  }
  set gaps {}
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$x + $half_width > $left && $x - $half_width < $right} {
      lappend gaps [list $bottom $top]
    }
  }
  set y [$die yMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap bottom top
    if {$bottom > $y} {
      odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y \
        [expr {$x + $half_width}] $bottom
      incr count
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y \
      [expr {$x + $half_width}] [$die yMax]
    incr count
  }
}
utl::info FLW 941 "Reserved every fourth met4 track with $count blockages."
