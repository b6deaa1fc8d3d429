source flow/ops_lane/setup.tcl
source flow/ops_lane/reserve_tracks.tcl

flow_reserve_top_tracks
flow_reserve_port_strip

# GLOBAL ROUTE
# The stage stops here on any overflow, since detailed routing would only spread the congestion.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_corners $reports/route_global_slack.rpt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_relax_margin
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

estimate_parasitics -global_routing
flow_report_corners $reports/route_repaired_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/route_global_hold.rpt

# Detailed routing starts only with setup within 2% of the period at SS.
set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
set gate [expr {[get_property [get_clocks clk] period] / 50.0}]
if {$worst < -$gate} { error [format "setup misses by %.1f ps on global routes, too far for detailed routing" $worst] }

# DETAILED ROUTE
detailed_route -top_routing_layer M6 -output_drc $reports/route_drc.rpt -verbose 1
check_placement -verbose
flow_check_supplies

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v

# REPORTS
# Extraction comes after the database is saved, because it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_report_corners $reports/route_slack.rpt
report_clock_latency -digits 1 > $reports/route_latency.rpt
report_clock_skew -digits 1 >> $reports/route_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/route_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_design_area >> $reports/route_slack.rpt
