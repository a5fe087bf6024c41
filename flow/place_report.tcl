source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# TIMING
# Setup is worst at the slow corner and hold at the fast one.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_count 10 -endpoint_count 1 -format end
report_checks -path_delay max -corner slow -group_count 3 -fields {slew cap fanout} -digits 3
report_design_area

# GLOBAL ROUTE TRIAL
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
