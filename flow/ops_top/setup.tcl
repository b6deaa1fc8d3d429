source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/ops_top/settings.tcl
set design ops_top
set sdc_file $constraints_dir/ops_top_func.sdc

# SPEED GRADE
# A grade's own settings, in the file that FLOW_GRADE names, take the place of those above.
if {[info exists ::env(FLOW_GRADE)]} { source $::env(FLOW_GRADE) }

set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# LANE VIEWS
set lane_views [expr {[info exists ::env(TOP_LANE_VIEWS)] ? $::env(TOP_LANE_VIEWS) : "build/ops_lane/views"}]
set lane_lef $lane_views/ops_lane.lef

# LIBRARIES
# Stages load the slow and fast corners, each with the lane's view of that corner.
set flow_corners {SS FF}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach file [concat $cell_libs($corner) $macro_libs [list $lane_views/ops_lane_$corner.lib]] {
    read_liberty -corner $corner $file
  }
}

# DESIGN
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  read_db $::env(FLOW_IN)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs [list $lane_lef]] { read_lef $file }
  read_verilog $::env(FLOW_IN)
  link_design $design
}
set block [ord::get_db_block]
set_dont_use $dont_use

# CONSTRAINTS
# Behind the H-tree the port budgets count from the registers' mean clock arrival.
flow_strict_queries
if {[$block findInst clock_root] ne "NULL"} { set ::clock_tree_built 1 }
read_sdc $sdc_file
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
flow_free_scan_enable

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# ROUTING LAYERS
proc flow_routing_layers {} {
  global top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}
if {[llength [$block getTrackGrids]]} { flow_routing_layers }

# SLACK BY CORNER
# Worst setup slack, its total, and worst hold slack and its total at each loaded corner, in ps.
proc report_corner_slack {report} {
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
