source flow/ops_top/setup.tcl

# SPINE FLOPS
# Angles around the die's center put the spine's flops in the order SW, SE, NE, NW, and
# four equal arcs give each lane the quarter nearest its port edge. A scan flop is known by its
# SI pin, not by its cell, because timing-driven placement resizes flops (to SDFHx4 among others).
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match $synchronizer_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend flops [list $inst $x $y [expr {atan2($y - $center_y, $x - $center_x)}]]
}
set flops [lsort -real -index 3 $flops]
set total [llength $flops]
if {$total < $top_chains} { error "only $total scan flops for $top_chains chains" }

set arc_order {SW SE NE NW}

# Nearest neighbour from the flop closest to the center, so each segment starts near the
# south channel where scan_in arrives and runs out along the arm.
proc chain_order {members} {
  global center_x center_y
  set ordered {}
  set x $center_x
  set y $center_y
  while {[llength $members]} {
    set best 0
    set best_distance inf
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set pick [lindex $members $best]
    lappend ordered [lindex $pick 0]
    lassign $pick - x y
    set members [lreplace $members $best $best]
  }
  return $ordered
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# STITCH
# Chain k runs from scan_in[k] through its spine segment into lane k/4's chain k mod 4,
# whose scan_out already drives scan_out[k].
set report [open $reports/scan_chains.rpt w]
for {set k 0} {$k < $top_chains} {incr k} {
  set lane_index [expr {$k / $lane_chains}]
  set lane_chain [expr {$k % $lane_chains}]
  set lane [$block findInst u_lane$lane_index]
  set quadrant [dict get $lane_quadrants u_lane$lane_index]
  set arc [lsearch $arc_order $quadrant]
  set first [expr {($arc * $lane_chains + $lane_chain) * $total / $top_chains}]
  set last [expr {($arc * $lane_chains + $lane_chain + 1) * $total / $top_chains - 1}]
  set segment [chain_order [lrange $flops $first $last]]

  # The net that reaches the lane from scan_in[k], behind the port's buffer, now feeds the segment.
  set lane_input [$lane findITerm "scan_in\[$lane_chain\]"]
  set net [$lane_input getNet]
  if {$net eq "NULL"} { error "u_lane$lane_index scan_in\[$lane_chain\] is not connected" }
  $lane_input disconnect
  foreach inst $segment {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  $lane_input connect $net
  puts $report [format "chain %2d  spine flops %4d  then u_lane%d scan_in\[%d\]" \
    $k [llength $segment] $lane_index $lane_chain]
}
close $report

# CHECKS
flow_check_constraints $reports/scan_stitch_constraints.rpt
puts "scan stitch: $total spine flops in $top_chains chains"

write_db $::env(FLOW_OUT)
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v
