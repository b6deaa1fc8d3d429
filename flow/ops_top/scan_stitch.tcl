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

# Nearest neighbour from the lane's scan_out pin, so each segment starts where its lane chain ends.
proc chain_order {members x y} {
  set ordered {}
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
# Chain k runs from scan_in[k] through lane k/4's chain k mod 4 and then its spine segment to
# scan_out[k]. The lane's scan pins keep their nets from synthesis, and only the net that the lane
# drives toward scan_out[k] moves to the segment's last flop.
set report [open $reports/scan_chains.rpt w]
for {set k 0} {$k < $top_chains} {incr k} {
  set lane_index [expr {$k / $lane_chains}]
  set lane_chain [expr {$k % $lane_chains}]
  set lane [$block findInst u_lane$lane_index]
  set quadrant [dict get $lane_quadrants u_lane$lane_index]
  set arc [lsearch $arc_order $quadrant]
  set first [expr {($arc * $lane_chains + $lane_chain) * $total / $top_chains}]
  set last [expr {($arc * $lane_chains + $lane_chain + 1) * $total / $top_chains - 1}]

  set lane_output [$lane findITerm "scan_out\[$lane_chain\]"]
  set port_net [$lane_output getNet]
  if {$port_net eq "NULL"} { error "u_lane$lane_index scan_out\[$lane_chain\] is not connected" }
  set pin_box [$lane_output getBBox]
  set segment [chain_order [lrange $flops $first $last] \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]

  $lane_output disconnect
  set net [odb::dbNet_create $block "u_lane${lane_index}_scan_out_$lane_chain"]
  $lane_output connect $net
  foreach inst $segment {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$port_net getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $port_net
  puts $report [format "chain %2d  u_lane%d scan_out\[%d\] then spine flops %4d" \
    $k $lane_index $lane_chain [llength $segment]]
}
close $report

# CHECKS
flow_check_constraints $reports/scan_stitch_constraints.rpt
puts "scan stitch: $total spine flops in $top_chains chains"

write_db $::env(FLOW_OUT)
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v
