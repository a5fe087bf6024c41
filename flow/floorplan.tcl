set flow_scripts [file dirname [info script]]
source [file join $flow_scripts pins.tcl]
source [file join $flow_scripts scan_replace.tcl]
