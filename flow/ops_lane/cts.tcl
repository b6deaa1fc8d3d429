source flow/ops_lane/setup.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the flops,
# which clocks them well ahead of their readers and costs hold buffers on every input. Their clock
# pins leave the clock net here and join the register tree once it stands. An SRAM whose wrapper
# gates its clock leaves the tree at its gate's clock pin instead.
proc sram_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} { return [$iterm getInst] }
  }
  return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "SRAM [$inst getName] has no clock" }
  set gate [sram_clock_gate $net]
  if {$gate ne ""} {
    set gate_pin [$gate findITerm CLK]
    lappend sram_clocks $pin [[$gate_pin getNet] getName] $gate
    $gate_pin disconnect
  } else {
    lappend sram_clocks $pin [$net getName] ""
    $pin disconnect
  }
}

# CLOCK TREE
# The tree starts at the clk pin in the middle of the port edge. LVT buffers keep the insertion
# within the 300 ps that the lane has from its pin to its flops at SS. The skew bound includes the
# gated branches behind the five unit clock gates, which are balanced with the free one.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_skew 30 -max_slew 50 -apply_ndr root_only

# TREE ROOT
# Where a grade's settings give lane_root_reach, the tree's root buffer moves onto the way from the
# clk pin to where the tree builder put it, at most that far from the pin (Manhattan), so that the
# top's legs see a short wire at the lane's clock pin. It is legalized with the SRAM buffers.
if {[info exists lane_root_reach]} {
  set root [$block findInst clkbuf_0_clk]
  if {$root eq "NULL"} { error "no root buffer clkbuf_0_clk" }
  set pin_box [[$block findBTerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  lassign [$root getLocation] rx ry
  set reach [ord::microns_to_dbu $lane_root_reach]
  set distance [expr {abs($rx - $px) + abs($ry - $py)}]
  if {$distance > $reach} {
    set scale [expr {$reach / $distance}]
    $root setLocation [expr {int($px + $scale * ($rx - $px))}] [expr {int($py + $scale * ($ry - $py))}]
  }
  puts [format "tree root: %.1f um from the clk pin, placed %.1f um from it" \
    [ord::dbu_to_microns [expr {int($distance)}]] [ord::dbu_to_microns [expr {int(min($distance, $reach))}]]]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own at its clock pin, fed from the input of the leaf buffer that
# stands nearest, so that it sees one buffer and a short wire as the flops of that leaf do. Hung on
# a leaf net directly, three SRAMs stretched it to 65 um and were clocked 140 ps after the flops.
# A gated SRAM's clock gate takes the buffer's place, beside the clock pin.
proc tree_leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set below [tree_leaf_buffers $next]
      if {[llength $below]} {
        lappend found {*}$below
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set sram_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The wrapper's ICGx1 takes 206 ps at SS into a macro's 25 fF clock pin, with a 413 ps slew over
# the macro's limit. ICGx4 in LVT takes 61 ps, close to the 68 ps of the BUFx4 that it replaces.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set index 0
foreach {pin root gate} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach leaf [tree_leaf_buffers [$block findNet $root]] {
    lassign [[$leaf findITerm Y] getAvgXY] found bx by
    set gap [expr {abs($bx - $x) + abs($by - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  if {$best eq ""} { error "no leaf buffer of $root for [[$pin getInst] getName]" }
  set feed [[$best findITerm A] getNet]
  if {$gate ne ""} {
    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $feed
    $gate setLocation [expr {int($x) - [[$gate getMaster] getWidth]}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    puts [format "SRAM clock: %s behind its gate %s on %s, %.1f um from the leaf buffer" [[$pin getInst] getName] \
      [$gate getName] [$feed getName] [ord::dbu_to_microns $distance]]
    continue
  }
  set buffer [odb::dbInst_create $block $sram_clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x) - [$sram_clock_buffer getWidth]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock: %s behind %s on %s, %.1f um from the leaf buffer" [[$pin getInst] getName] \
    [$buffer getName] [$feed getName] [ord::dbu_to_microns $distance]]
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS AGAIN
# Port budgets follow the built tree, so the constraints are read once more with propagated clocks.
odb::dbBoolProperty_create $block clock_tree_built 1
set ::clock_tree_built 1
read_sdc $sdc_file
flow_free_scan_enable
estimate_parasitics -placement

# TREE REPORTS
report_clock_latency -digits 1 > $reports/cts_latency.rpt
foreach corner $flow_corners {
  report_clock_skew -corner $corner -digits 1 >> $reports/cts_latency.rpt
}
flow_report_corners $reports/cts_slack_before.rpt

# REPAIR
# Hold is repaired at SS and FF with 8 ps in hand, which covers the 4 to 6 ps that flat timing
# takes off the lane's own paths through the top's tree.
repair_design
repair_timing -setup -repair_tns 100
repair_relax_margin
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# CHECKS
flow_check_supplies
flow_check_constraints $reports/cts_constraints.rpt
flow_check_threshold_mix $reports/cts_thresholds.rpt

# REPORTS
estimate_parasitics -placement
report_clock_latency -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
flow_report_corners $reports/cts_slack.rpt
report_design_area >> $reports/cts_slack.rpt

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
write_verilog -remove_cells [list $tap_cell] [file rootname $::env(FLOW_OUT)].v
