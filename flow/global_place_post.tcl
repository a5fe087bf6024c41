set flow_scripts [file dirname [info script]]
source [file join $flow_scripts scan_stitch.tcl]
source [file join $flow_scripts spares.tcl]
