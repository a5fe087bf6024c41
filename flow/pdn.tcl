# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Every fourth met4 track from the first is kept for chip nets. The met4
# straps repeat at 16 of those steps (58.88 um), with ground and power 8 steps
# apart, and each sits midway between two kept tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set met4 [[[ord::get_db] getTech] findLayer met4]
set met4_tracks [[$block findTrackGrid $met4] getGridX]
set reserved_first [expr {[lindex $met4_tracks 0] / double($dbu)}]
set reserved_step [expr {([lindex $met4_tracks 4] - [lindex $met4_tracks 0]) / double($dbu)}]
set strap_width 1.6
set strap_pitch [expr {16 * $reserved_step}]
set strap_centre [expr {$reserved_first + $reserved_step / 2.0}]
while {$strap_centre - $strap_width / 2.0 < $core_x0 + 2.0} {
  set strap_centre [expr {$strap_centre + $reserved_step}]
}
set met4_offset [expr {$strap_centre - $core_x0}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The SRAM supply rings are on met4 along the macro edges, and the core
# grid's met5 straps cross every macro, so a via is all they need.
# The halo stops the core met4 straps short of the macros, since a strap
# ending just above a macro's met4 read pins drove the router into the
# macro's obstruction on met3.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {6 6} \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
add_pdn_connect -grid sram -layers {met4 met5}
