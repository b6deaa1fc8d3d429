source flow/ops_top/setup.tcl
source tools/eco.tcl

set db [ord::get_db]
set rules [list -ext_model_file $platform_dir/rcx_patterns.rules]
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUFx|HB\dx)} [[$inst getMaster] getName]
}

# START
# Fill goes first. Every start cell is then locked, so that only the ECO's cells move.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
report_corner_slack $reports/eco_margin_slack_start.rpt
eco_open_edits

# NETLIST
set changed_nets [eco_take_netlist $::env(ECO_NETLIST)]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { lappend added $inst }
}
set removed [lmap name [dict keys $start_status] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]
puts "eco: $changed_nets nets changed, [llength $added] cells added, [llength $removed] removed"

# SCAN FLOPS
# New flops become their scan twins under the same name, with the spine's scan enable.
set spine_enable [$block findNet scan_en_spine]
if {$spine_enable eq "NULL"} { error "no scan_en_spine net" }
set new_flops {}
foreach inst $added {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} continue
  if {![dict exists $scan_twins $base]} {
    if {[string match *DFF* $base]} { error "new flop [$inst getName] has no scan twin" }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_$suffix]
  set name [$inst getName]
  set place [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $spine_enable
  lappend new_flops $inst
}

# LEGAL PLACES
# Only the new cells move, into the gaps next to the places that the netlist update gave them.
detailed_placement
check_placement

# CHAINS
# Each chain is walked back from its scan_out port, through buffers, to its lane, whose own chain
# length comes from the lane's stitch report. A new flop joins a chain that is shortest at that
# moment, after the nearest flop of its spine segment that is not the segment's last, so that the
# chains end within one flop of each other.
set lane_length {}
set file [open $::env(ECO_LANE_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+): (\d+) flops} $line -> k count]} { dict set lane_length $k $count }
}
close $file
if {[dict size $lane_length] != $lane_chains} { error "[dict size $lane_length] lane chains in $::env(ECO_LANE_CHAINS)" }

proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

set chains {}
for {set k 0} {$k < $top_chains} {incr k} {
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set members {}
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} { error "scan_out\[$k\] has no driver" }
  set source [expr {[is_buffer [$driver getInst]] ? [chain_source [[$driver getInst] findITerm A]] : $driver}]
  while {$source ne "NULL" && ![[[$source getInst] getMaster] isBlock]} {
    set flop [$source getInst]
    set members [linsert $members 0 $flop]
    set source [chain_source [$flop findITerm SI]]
  }
  if {$source eq "NULL"} { error "chain $k does not reach a lane" }
  dict set chains $k $members
}

proc chain_length {k} {
  expr {[dict get $::lane_length [expr {$k % $::lane_chains}]] + [llength [dict get $::chains $k]]}
}

set report [open $reports/eco_margin_chains.rpt w]
set loose {}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[lmap k [dict keys $chains] { chain_length $k }]]
  set here [location_of $flop]
  set best {}
  set best_distance inf
  dict for {k members} $chains {
    if {[chain_length $k] != $shortest} continue
    foreach anchor [lrange $members 0 end-1] {
      set gap [distance $here [location_of $anchor]]
      if {$gap < $best_distance} { set best [list $k $anchor]; set best_distance $gap }
    }
  }
  lassign $best k anchor
  set members [dict get $chains $k]
  set position [lsearch -exact $members $anchor]
  set next [lindex $members [expr {$position + 1}]]

  # The next flop takes the new one's output, and any hold buffers of the old link fall dead.
  set next_input [$next findITerm SI]
  lappend loose [$next_input getNet]
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$anchor findITerm QN] getNet]
  dict set chains $k [linsert $members [expr {$position + 1}] $flop]
  puts $report [format "%-44s chain %2d after %-44s %6.1f um" [$flop getName] $k [$anchor getName] \
    [ord::dbu_to_microns $best_distance]]
}
foreach k [dict keys $chains] {
  puts $report [format "chain %2d  spine flops %4d  with the lane's %5d" $k [llength [dict get $chains $k]] \
    [chain_length $k]]
}
close $report

# DEAD BUFFERS
# Buffers of the old links that drive nothing now go, back to the flop that fed them.
set dead {}
while {[llength $loose]} {
  set net [lindex $loose 0]
  set loose [lrange $loose 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set inst [$driver getInst]
  lappend loose [[$inst findITerm A] getNet]
  lappend dead [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "eco: [llength $dead] dead buffers removed"

# CLOCKS
# A new flop is clocked from the nearest leaf net of its clock gate's tree. A leaf net is one that
# drives flops, behind the gate and clock buffers only.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![is_buffer $inst]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc leaf_nets {gate} {
  set leaves {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend front [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

set report [open $reports/eco_margin_clocks.rpt w]
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set gate [clock_gate_of [$clock_pin getNet]]
  if {$gate eq "NULL"} { error "[$flop getName] is not behind a clock gate" }
  set here [location_of $flop]
  set best NULL
  set best_distance inf
  foreach net [leaf_nets $gate] {
    set gap [distance $here [location_of [[driver_of $net] getInst]]]
    if {$gap < $best_distance} { set best $net; set best_distance $gap }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts $report [format "%-44s %-28s %6.1f um from its driver" [$flop getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
close $report

# ROUTE
eco_follow_edits $route_args $rules
report_corner_slack $reports/eco_margin_slack_routed.rpt

# REPAIR
eco_repair_routed $route_args $rules

# FILL
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setPlacementStatus [expr {[dict exists $start_status $name] ? [dict get $start_status $name] : "PLACED"}]
}
set fill_cells {}
foreach vt $thresholds {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${base}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
global_connect
check_placement
flow_check_supplies

# RECORD
set file [open $reports/eco_margin_cells.rpt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $start_status $name]} { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
}
foreach name [concat $removed $dead] { puts $file "removed $name" }
close $file

# HAND-OFF
set final [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final.v
write_sdc $final.sdc

extract_parasitics {*}$rules -for_timing
write_spef $final.spef
report_corner_slack $reports/eco_margin_slack.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_margin_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_margin_hold.rpt
detailed_route -check_only -output_drc $reports/eco_margin_drc.rpt
