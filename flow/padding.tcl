# PLACEMENT PADDING
# Cells with six or more signal pins keep one free site on each side for
# pin access. The tie cell gets the same, since it breaks npc.2 beside some
# small gates.
set padded {sky130_fd_sc_hd__conb_1}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 6} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
