source flow/ops_top/setup.tcl

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# The spine's cells fill about a fifth of the free rows, so a target density of 0.6 keeps each
# unit's logic together between the macros that it serves.
global_placement -timing_driven -routability_driven -density $place_density

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_slack.rpt
report_tns -digits 1 >> $reports/global_place_slack.rpt

write_db $::env(FLOW_OUT)
