source flow/ops_top/setup.tcl

estimate_parasitics -placement
report_corner_slack $reports/repair_slack_before.rpt

# REPAIR
# Hold is repaired at SS and FF with 5 ps in hand, on top of the 10 ps hold uncertainty.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Flat timing counts the port budgets from the mean clock arrival over the registers of both
# levels, which at FF lies up to 10 ps before the spine's own. The inputs are repaired once more
# for an input that arrives 15 ps earlier than the constraints allow, and the constraints are
# then read again.
set early_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}[at_mean_arrival clk] -min -15 $early_inputs
repair_timing -hold -hold_margin 5
read_sdc $sdc_file
flow_free_scan_enable
set_propagated_clock [all_clocks]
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
