# SLACK BY CORNER
# Setup is judged at the slow corner and hold at both.
report_checks -path_delay max -corner slow -format slack_only -digits 3
report_checks -path_delay min -corner slow -format slack_only -digits 3
report_checks -path_delay min -corner fast -format slack_only -digits 3
report_tns -max -digits 3
