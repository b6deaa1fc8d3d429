# KEEP-BIT ECO
# A metal-only change on the spare top's routed database: six spare cells are wired in and only
# the changed nets are routed. ECO_STEP=edit writes the edited netlist for the equivalence proof;
# ECO_STEP=route makes the same edit again inside the router's incremental session, checks that it
# gives the proved netlist, and routes it. No cell is added, removed, moved or resized.
source flow/ops_top/setup.tcl
source tools/eco.tcl
source flow/eco_keep/edit.tcl

set step $::env(ECO_STEP)
set rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
set fill_cells {}
foreach vt $thresholds {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${base}_ASAP7_75t_$vt }
}

# START
# Every cell is locked, so that nothing can move, and its place and master are kept to be
# compared at the end.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# TRACE AND SPARES
keep_trace
keep_pick_spares

# EDIT
# The edited netlist, and a copy without the scan outputs for the equivalence proof.
if {$step eq "edit"} {
  set changed [keep_edit]
  keep_report $reports/eco_keep_edit.rpt $changed
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(FLOW_OUT)
  source flow/scan/scan_outputs.tcl
  remove_scan_outputs $block
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $::env(ECO_EQ_NETLIST)
  exit
}
if {$step ne "route"} { error "ECO_STEP is $step, not edit or route" }

# EDIT IN THE INCREMENTAL SESSION
report_corner_slack $reports/eco_keep_slack_start.rpt
global_route -start_incremental
set changed [keep_edit]
keep_report $reports/eco_keep.rpt $changed
set edited $reports/eco_keep_route.v
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $edited
if {[exec cat $edited] ne [exec cat $::env(ECO_PROVED)]} {
  error "the edit in the routing session differs from the proved netlist $::env(ECO_PROVED)"
}

# ROUTE
# The new nets, and the nets that lose pins (H, Hn and the tie nets), lose their wires and are
# routed again on M2 to M4, with the reset register's QN, which gains three pins: on M5 as well, a
# new net pushed a neighbour whose via stack reaches M6. The keep bits' QN nets keep their wires,
# some of which run on M5 and M6, and get a short branch to the spare beside their register, on
# M2 to M5: with no bound a branch took M6. make eco-keep-masks shows that no wire or via of M6 to
# M9 changed; runs/eco_keep.rst gives the tries that did change them.
set rerouted {}
foreach net $changed {
  set name [$net getName]
  if {$net in [list [dict get $keep hold] [dict get $keep load]] || [string match eco_keep_* $name] \
      || [string match spare_g*_lo_* $name]} {
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
eco_keep_layers [concat $rerouted [list [dict get $keep rq]]] M2-M4
eco_keep_layers [lmap field [dict keys $keep_fields] { dict get $keep kn $field }] M2-M5
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -output_drc $reports/eco_keep_route_drc.rpt
report_corner_slack $reports/eco_keep_slack_routed.rpt

# CELLS
# Every cell stands where it stood, with its master, and the placement statuses come back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} { error "cell $name was added" }
  lassign [dict get $start $name] location master status
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} { error "cell $name moved or changed" }
  $inst setPlacementStatus $status
}
if {[llength [$block getInsts]] != [dict size $start]} { error "cells were removed" }
check_placement
flow_check_supplies

# HAND-OFF
set final [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final.v
write_sdc $final.sdc

extract_parasitics {*}$rules -for_timing
write_spef $final.spef
report_corner_slack $reports/eco_keep_slack.rpt
report_checks -path_delay max -through [get_nets [lmap net $changed { $net getName }]] -group_path_count 6 \
  -fields {slew cap fanout} -digits 1 > $reports/eco_keep_paths.rpt
report_checks -path_delay min -through [get_nets [lmap net $changed { $net getName }]] -group_path_count 6 \
  -digits 1 > $reports/eco_keep_hold.rpt
detailed_route -check_only -output_drc $reports/eco_keep_drc.rpt
