source flow/ops_lane/setup.tcl

# PORT BUFFERS
# Sign-off wants a buffer at every port that switches.
buffer_ports

# PORT REGISTERS
# Every link port is registered right at its pin, so that the top's budgets hold in all four
# placements. Port buffers and gates go in the first row over the pin, and the registers in the
# five rows above it, taking turns, so that neighbours 0.336 um apart don't pile up. They stay put
# through global placement and are legalized with the rest.
set core_bottom [[$block getCoreArea] yMin]
set row_height [ord::microns_to_dbu 0.27]
set held {}
set turn 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(fill_|seq_|ring_|rst_n)} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [flow_port_path [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]] registers cells
  if {![llength $registers]} { error "port [$bterm getName] has no register behind it" }
  foreach inst $cells {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $core_bottom
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  foreach inst $registers {
    set row [expr {1 + $turn % 5}]
    incr turn
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$core_bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# GLOBAL PLACEMENT
# The cells take about a third of the free rows, so a target density of 0.6 keeps each unit's logic
# together. The router's M6 capacity already leaves out the top's tracks, which have none.
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.6
foreach inst $held { $inst setPlacementStatus PLACED }

# REPORTS
flow_report_port_registers $reports/global_place_ports.rpt
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/global_place_slack.rpt
report_tns -digits 1 >> $reports/global_place_slack.rpt

write_db $::env(FLOW_OUT)
