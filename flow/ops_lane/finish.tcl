source flow/ops_lane/setup.tcl

# FILL
# Decap cells take the larger gaps and fillers the rest, so that every row is filled end to end.
# They have supply rails alone and no signal metal, so the routing stays as it is. Each threshold
# flavour has its own, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt $thresholds {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${base}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
flow_check_supplies
detailed_route -check_only -output_drc $reports/finish_drc.rpt

# OUTPUTS
# The netlist for gate-level checks leaves out the cells that carry no logic.
set physical [concat [list $tap_cell] $fill_cells]
write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells $physical [file rootname $::env(FLOW_OUT)].v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_report_corners $reports/finish_slack.rpt
report_design_area >> $reports/finish_slack.rpt
report_clock_latency -digits 1 > $reports/finish_latency.rpt
foreach corner $flow_corners {
  report_clock_skew -corner $corner -digits 1 >> $reports/finish_latency.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/finish_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt
flow_check_constraints $reports/finish_constraints.rpt
flow_check_threshold_mix $reports/finish_thresholds.rpt
