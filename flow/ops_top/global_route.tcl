source flow/ops_top/setup.tcl

# GLOBAL ROUTE
# Over the lanes only the free M6 tracks and M7 are open. The stage stops on overflow, since
# detailed routing would only spread the congestion.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack_before.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repaired.rpt

# REPORTS
estimate_parasitics -global_routing
report_corner_slack $reports/global_route_slack.rpt
report_design_area >> $reports/global_route_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/global_route_hold.rpt
flow_check_threshold_mix $reports/global_route_thresholds.rpt

# Detailed routing starts only with setup within 2% of the period at SS and hold met at both corners.
set gate [expr {[get_property [get_clocks clk] period] / 50.0}]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  if {$setup < -$gate || $hold < -5} {
    error [format "%s setup %.1f ps and hold %.1f ps on global routes, too far for detailed routing" $corner $setup $hold]
  }
}

write_db $::env(FLOW_OUT)
