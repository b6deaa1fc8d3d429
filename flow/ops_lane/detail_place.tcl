source flow/ops_lane/setup.tcl

# REPAIR
# Setup only: the clocks are still ideal, and hold is repaired behind the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
flow_check_macros $macro_orientations
flow_check_supplies
flow_check_constraints $reports/detail_place_constraints.rpt
flow_check_threshold_mix $reports/detail_place_thresholds.rpt

# REPORTS
flow_report_port_registers $reports/detail_place_ports.rpt
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/detail_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/detail_place_hold.rpt
report_worst_slack -max -digits 1 > $reports/detail_place_slack.rpt
report_tns -digits 1 >> $reports/detail_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/detail_place_slack.rpt
report_design_area >> $reports/detail_place_slack.rpt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v
