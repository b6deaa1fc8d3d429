source flow/ops_top/setup.tcl

# FILL
# Decap cells take the larger gaps and fillers the rest, in every threshold flavour, since a gap
# takes the implant of its neighbours. They carry no signal metal, so the routing stays as it is.
set fill_cells {}
foreach vt $thresholds {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${base}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement
flow_check_supplies

# HAND-OFF
set final [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final.v
write_sdc $final.sdc

# PARASITICS
# Extraction comes after the database is saved, because it drops the router's patches. The kit
# has one set of rules, so the same file serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $final.spef

# REPORTS
report_corner_slack $reports/final_slack.rpt
report_design_area >> $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
