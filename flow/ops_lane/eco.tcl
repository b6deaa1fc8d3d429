source flow/ops_lane/setup.tcl

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
flow_report_corners $reports/eco_slack_before.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_paths_before.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

set missed 0
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} { set missed 1 }
}

# REPAIR ROUND
# Only new and changed cells move. Unchanged cells are locked around the legalization, and every
# net whose pins changed or moved loses its wire and is routed again.
if {$missed} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 4

  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked { $inst setPlacementStatus PLACED }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental

  detailed_route -top_routing_layer M6 -output_drc $reports/eco_drc.rpt -verbose 1
  check_placement -verbose
  flow_check_supplies
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def

# REPORTS
if {$missed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}
flow_report_corners $reports/eco_slack.rpt
