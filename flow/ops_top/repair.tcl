source flow/ops_top/setup.tcl

estimate_parasitics -placement
report_corner_slack $reports/repair_slack_before.rpt

# REPAIR
# Hold is repaired at SS and FF with 5 ps in hand, on top of the 10 ps hold uncertainty.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# CHECKS
flow_check_supplies
flow_check_constraints $reports/repair_constraints.rpt
flow_check_threshold_mix $reports/repair_thresholds.rpt

# REPORTS
estimate_parasitics -placement
report_corner_slack $reports/repair_slack.rpt
report_design_area >> $reports/repair_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/repair_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/repair_hold.rpt

write_db $::env(FLOW_OUT)
