# REVISION TIES
# The four tie cells of the ID revision stay as synthesis left them, one for
# each bit, because a metal-only change moves a bit's net from one output of
# its own cell to the other. The tie repair would otherwise replace them.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_regs\.g_revision\\?\[\d\\?\]\.u_tie\.u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
if {$revision_ties != 4} {
  utl::error FLW 976 "Found $revision_ties revision tie cells, not 4."
}
utl::info FLW 977 "Kept the 4 revision tie cells from repair."
