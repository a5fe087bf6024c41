foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS DEF_FILE MACRO_PLACE_HALO LEF_FILE} {
  if {![info exists ::env($name)]} {
    error "abstract: $name is not set"
  }
}

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set die [$block getDieArea]
set core [$block getCoreArea]

# RESERVED TRACKS
# Every fourth met4 track from the first is reserved over the core, broken
# where a macro and its halo stand, as the floorplan reserves it. Each band
# is the track's wire widened by the met4 minimum spacing, so that a chip wire
# on the track keeps its spacing to the obstructions on either side. The
# router kept the block's own wires that far from the track. A band that
# reaches the core edge goes on to the die edge, where the chip wire enters.
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {[$met4 getWidth] / 2}]
set spacing [$met4 getSpacing]
set reach [expr {$half_width + $spacing}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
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

set bands {}
foreach {x skip1 skip2 skip3} [[$block findTrackGrid $met4] getGridX] {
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
  set spans {}
  set y [$core yMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap bottom top
    if {$bottom > $y} {
      lappend spans [list $y $bottom]
    }
    set y [expr {max($y, $top)}]
  }
  if {$y < [$core yMax]} {
    lappend spans [list $y [$core yMax]]
  }
  set spans [lmap span $spans {
    lassign $span bottom top
    list [expr {$bottom <= [$core yMin] ? [$die yMin] : $bottom}] \
      [expr {$top >= [$core yMax] ? [$die yMax] : $top}]
  }]
  dict set bands [list [expr {$x - $reach}] [expr {$x + $reach}]] $spans
}
if {![dict size $bands]} {
  error "abstract: no reserved met4 track lies over the core"
}

# The flow's met4 blockages on the tracks would be written as obstructions.
# They come off in this session only.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "met4"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# MET4 OUTSIDE THE BANDS
proc obstruct {layer left bottom right top} {
  if {$right > $left && $top > $bottom} {
    odb::dbObstruction_create [ord::get_db_block] $layer $left $bottom $right $top
  }
}

set x [$die xMin]
foreach band [lsort -integer -index 0 [dict keys $bands]] {
  lassign $band left right
  obstruct $met4 $x [$die yMin] $left [$die yMax]
  set y [$die yMin]
  foreach span [dict get $bands $band] {
    lassign $span bottom top
    obstruct $met4 $left $y $right $bottom
    set y [expr {max($y, $top)}]
  }
  obstruct $met4 $left $y $right [$die yMax]
  set x [expr {max($x, $right)}]
}
obstruct $met4 $x [$die yMin] [$die xMax] [$die yMax]

# LAYERS BELOW MET4
# Wells and the layers under met4 are obstructed over the whole block.
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "MASTERSLICE" || ($type eq "ROUTING" && [$layer getRoutingLevel] < [$met4 getRoutingLevel])} {
    obstruct $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# ABSTRACT
# With no bloat, wires and straps on met4 and met5 are written as drawn. Any
# block shape on a band would therefore show there.
write_abstract_lef -bloat_factor 0 $::env(LEF_FILE)
