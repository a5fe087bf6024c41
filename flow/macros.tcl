source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# CACHE MACROS
# Bank b holds rows of parity b[1] and words of parity b[0]. Even rows go
# north and odd rows south. Along each row the banks of word parity 0 and 1
# follow from west to east, each with its macro 0 (slots 0 to 2) then macro 1
# (slots 3 to 5). The north row is mirrored so that port 1 faces the centre
# band and port 0 the die edge.
set cache_macros [macros_of $::cache_master]
if {[llength $cache_macros] != 8} {
  utl::error FLW 911 "Expected 8 cache macros, found [llength $cache_macros]."
}

set placed {}
foreach name $cache_macros {
  if {![regexp {g_bank\D*(\d)\D*g_macro\D*(\d)} $name -> bank half]} {
    utl::error FLW 912 "Cache macro $name has no bank and macro index in its name."
  }
  set row_parity [expr {$bank >> 1}]
  set word_parity [expr {$bank & 1}]
  set column [expr {2 * $word_parity + $half}]
  set x [lindex [dict get $geometry cache_x] $column]
  if {$row_parity == 0} {
    set y [dict get $geometry north_y]
    set orientation MX
  } else {
    set y [dict get $geometry south_y]
    set orientation R0
  }
  if {[dict exists $placed $row_parity,$column]} {
    utl::error FLW 913 "Cache macros $name and [dict get $placed $row_parity,$column] share a slot."
  }
  dict set placed $row_parity,$column $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# OCCLUSION MACROS
# Table 0 stands west of table 1. Both keep R0, so that port 0 faces south
# and port 1 north, into the band.
set occlusion_macros [macros_of $::occlusion_master]
if {[llength $occlusion_macros] != 2} {
  utl::error FLW 914 "Expected 2 occlusion macros, found [llength $occlusion_macros]."
}
foreach name $occlusion_macros x [dict get $geometry occlusion_x] {
  place_macro -macro_name $name -location [list $x [dict get $geometry occlusion_y]] \
    -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL BLOCKAGES
# The placer fills the channels between cache macros with logic, and global
# routing then overflows at their mouths. Soft blockages keep them for wires
# and for the buffers that repair puts there.
set dbu [$block getDbUnitsPerMicron]
lassign [dict get $geometry cache_size] cache_width cache_height
set cache_x [dict get $geometry cache_x]
foreach y [list [dict get $geometry south_y] [dict get $geometry north_y]] {
  foreach x [lrange $cache_x 0 2] next_x [lrange $cache_x 1 3] {
    set left [expr {round(($x + $cache_width) * $dbu)}]
    set right [expr {round($next_x * $dbu)}]
    set blockage [odb::dbBlockage_create $block $left [expr {round($y * $dbu)}] \
      $right [expr {round(($y + $cache_height) * $dbu)}]]
    $blockage setSoft
  }
}
