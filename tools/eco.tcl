# The ECO stage's netlist update, incremental routing and routed repair, by the router's own commands.

# Registers, macros and ports take the signals of the netlist. Cells that still serve stay, cells
# that serve no more are removed, and new cells get a place near their pins, not a legal one.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# The first call opens an incremental session before the edits. The second places the changed
# cells, routes the changed nets globally and in detail, and extracts.
proc eco_open_edits {} {
  return [follow_edits]
}

proc eco_follow_edits {route_args extract_args} {
  return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

# Hold, slew and capacitance on extracted wires. Each round routes what it changed and extracts
# again, and a round that ends worse is taken back.
proc eco_repair_routed {route_args extract_args} {
  repair_routed_timing -rounds 3 -hold_margin 5 -extract_args $extract_args -route_args $route_args
}

# Routing layers of the given nets, which the routers keep to.
proc eco_keep_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets { $net getName }]
}
