source flow/common/kit.tcl
source flow/common/checks.tcl
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# LIBRARIES
# Stages load the slow and fast corners. A timing view loads one corner alone, as the top reads it.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNER)]} { set flow_corners $::env(FLOW_CORNER) }
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach file [concat $cell_libs($corner) $macro_libs] { read_liberty -corner $corner $file }
}

# DESIGN
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
  read_verilog $::env(FLOW_IN)
  link_design $design
}
set block [ord::get_db_block]
set_dont_use $dont_use

# A database from behind the clock tree times propagated clocks, and its port budgets follow the tree.
if {$block ne "NULL" && [odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} { set ::clock_tree_built 1 }

# CONSTRAINTS
flow_strict_queries
read_sdc $sdc_file
flow_free_scan_enable

# PARASITICS
source $platform_dir/setRC.tcl

# Clock nets are estimated on M5 rather than the kit's 51 ohm/um average.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Routing layers need tracks, which the floorplan makes.
proc flow_routing_layers {} {
  global top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}
if {[llength [$block getTrackGrids]]} { flow_routing_layers }

# SLACK BY CORNER
# Worst setup slack, its total and worst hold slack at every loaded corner, in ps.
proc flow_report_corners {report} {
  global flow_corners
  set file [open $report w]
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts $file [format "%s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $file
}
