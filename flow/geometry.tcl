# FLOORPLAN GEOMETRY
# The cache macros stand in a north and a south row of four, with five equal
# channels in each row and a channel of the same width between each row and
# the core edge. The two occlusion macros stand side by side at the east end
# of the centre band, with the same clearances. Every size follows from the
# core that the utilization target gives.

set ::cache_master     sky130_sram_2kbyte_1rw1r_32x512_8
set ::occlusion_master sky130_sram_1kbyte_1rw1r_8x1024_8

# Macro rows route best with their top edges 0.8 um above a multiple of 6.9 um.
set ::macro_row_pitch  6.9
set ::macro_row_offset 0.8

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step {offset 0}} {
  return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

proc snap_top_edge {bottom height} {
  set top [snap [expr {$bottom + $height}] $::macro_row_pitch $::macro_row_offset]
  return [snap [expr {$top - $height}] 0.005]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Macro master $name is not loaded."
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]
  set site [microns [[lindex [$block getRows] 0] getSpacing]]
  lassign [master_size $::cache_master] cache_width cache_height
  lassign [master_size $::occlusion_master] occlusion_width occlusion_height

  set channel [expr {($x1 - $x0 - 4 * $cache_width) / 5.0}]
  if {$channel < 60} {
    utl::error FLW 902 "Cache channels of [format %.1f $channel] um are too narrow."
  }

  # CACHE ROWS
  set cache_x {}
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$x0 + $channel + $column * ($cache_width + $channel)}]
    lappend cache_x [snap [snap $x $site $x0] 0.005]
  }
  set south_y [snap_top_edge [expr {$y0 + $channel}] $cache_height]
  set north_y [snap_top_edge [expr {$y1 - $channel - $cache_height}] $cache_height]

  # CENTRE BAND
  set band_bottom [expr {$south_y + $cache_height}]
  set band_top $north_y
  if {$band_top - $band_bottom < $occlusion_height + 2 * $channel} {
    utl::error FLW 903 "The centre band is too short for the occlusion macros."
  }

  # OCCLUSION MACROS
  set east_x [expr {$x1 - $channel - $occlusion_width}]
  set west_x [expr {$east_x - $channel - $occlusion_width}]
  set occlusion_x {}
  foreach x [list $west_x $east_x] {
    lappend occlusion_x [snap [snap $x $site $x0] 0.005]
  }
  set occlusion_y [snap_top_edge \
    [expr {($band_bottom + $band_top - $occlusion_height) / 2.0}] $occlusion_height]

  return [dict create \
    core [list $x0 $y0 $x1 $y1] site $site channel $channel \
    cache_size [list $cache_width $cache_height] cache_x $cache_x \
    south_y $south_y north_y $north_y \
    band [list $band_bottom $band_top] \
    occlusion_size [list $occlusion_width $occlusion_height] \
    occlusion_x $occlusion_x occlusion_y $occlusion_y]
}
