# ANTENNAS
# The SRAM views carry antenna gate area, so nets into the macros are judged
# here too. A margin of 30% keeps the repaired nets clear of the limit after
# detailed routing moves their wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

source [file join [file dirname [info script]] stage_slack.tcl]
