source flow/ops_top/setup.tcl

# REPAIR
# scan_en and the reset copies reach thousands of flops and get their buffer trees here.
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_design_area >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
flow_check_constraints $reports/place_constraints.rpt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
