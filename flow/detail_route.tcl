source [file join [file dirname [info script]] padding.tcl]

# ROUTER SETTINGS
# The router's own commands, such as the layers that hold the clock trunk to
# met3 and met4, stand in the file that LAYOUT_ROUTE_TCL names.
if {[info exists ::env(LAYOUT_ROUTE_TCL)] && $::env(LAYOUT_ROUTE_TCL) ne ""} {
  source $::env(LAYOUT_ROUTE_TCL)
}
