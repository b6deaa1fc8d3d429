source flow/ops_top/setup.tcl

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $reports/detail_route_drc.rpt -verbose 1
check_placement
flow_check_supplies

write_db $::env(FLOW_OUT)
