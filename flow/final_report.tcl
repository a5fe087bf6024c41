source [file join [file dirname [info script]] stage_slack.tcl]

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
