source flow/ops_top/setup.tcl

# TIMING ON EXTRACTED WIRES
set rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$rules -for_timing
report_corner_slack $reports/eco_slack_before.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

# REPAIR
# Each round repairs on extracted wires, routes the changed nets and extracts again, and a round
# that ends worse is taken back.
repair_routed_timing -rounds 3 -hold_margin 5 -extract_args $rules \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]
check_placement
flow_check_supplies

write_db $::env(FLOW_OUT)

# REPORTS
extract_parasitics {*}$rules -for_timing
report_corner_slack $reports/eco_slack.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
detailed_route -check_only -output_drc $reports/eco_drc.rpt
