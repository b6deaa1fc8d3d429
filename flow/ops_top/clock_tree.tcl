source flow/ops_top/setup.tcl

set db [ord::get_db]

# CLOCK CELLS
proc clock_master {size} {
  global db clock_threshold
  set master [$db findMaster ${size}_ASAP7_75t_$clock_threshold]
  if {$master eq "NULL"} { error "no clock buffer ${size}_ASAP7_75t_$clock_threshold" }
  return $master
}

proc clock_cell {name size x y input output} {
  global block
  set inst [odb::dbInst_create $block [clock_master $size] $name]
  set master [$inst getMaster]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Nets take a name of their own, since Verilog allows no cell and wire of one name.
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc center_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK PIN AND ROOT
# The root sits where the lanes' clock pins are centered, which is the crossing of the spine's
# two arms. The legs leave the bar straight below and above each pair of lane pins.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
foreach bpin [$clock_port getBPins] { foreach box [$bpin getBoxes] { lassign [center_of $box] port_x port_y } }

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ops_lane"} continue
  set iterm [$inst findITerm clk]
  lappend lane_pins [concat [list $inst $iterm] [center_of [$iterm getBBox]]]
}
if {[llength $lane_pins] != 4} { error "[llength $lane_pins] lanes, not four" }
set root_x [expr {[tcl::mathop::+ {*}[lmap pin $lane_pins { lindex $pin 2 }]] / 4.0}]
set root_y [expr {[tcl::mathop::+ {*}[lmap pin $lane_pins { lindex $pin 3 }]] / 4.0}]
puts [format "clock pin at %.3f %.3f, H root at %.3f %.3f" $port_x $port_y $root_x $root_y]

# SRAM CLOCK GATES
# A staging SRAM whose wrapper gates its clock gets the gate beside its clock pin. The wrapper's
# ICGx1 takes 206 ps at SS into the pin's 25 fF with a 413 ps slew, so the gate becomes an ICGx4
# in LVT, which takes 61 ps. Only the gates move while the placement is legalized.
set sram_gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set sram_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "ops_lane"} continue
  set pin [$inst findITerm clk]
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "GCLK"} continue
    set gate [$iterm getInst]
    $gate swapMaster $sram_gate_master
    lassign [$pin getAvgXY] found x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    lappend sram_gates $gate
  }
}
if {[llength $sram_gates]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sram_gates $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  puts "[llength $sram_gates] SRAM clock gates placed beside their clock pins"
}

# TRUNK
# The port buffer sits at the pin and drives the trunk up the channel, and the root buffer at
# the crossing drives the bar. Every sink of the port is taken off it first.
set sinks {}
foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
foreach iterm $sinks { $iterm disconnect }

set trunk_net [clock_net clock_trunk]
set h_net [clock_net clock_h]
set port_buffer [clock_cell clock_port_buffer BUFx12f $port_x [expr {$port_y + 3.0}] $port_net $trunk_net]
set root_buffer [clock_cell clock_root BUFx16f $root_x $root_y $trunk_net $h_net]

# BAR AND TAPS
# Macro outlines with their halos and 2 um more, which no clock buffer may enter.
set clearance [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

# First point on the bar from x toward the root that is clear of every macro.
proc clear_of_macros {x} {
  global keepouts root_x root_y
  set step [expr {$x < $root_x ? 0.216 : -0.216}]
  set y [ord::microns_to_dbu $root_y]
  while {abs($x - $root_x) > 1.0} {
    set inside 0
    set here [ord::microns_to_dbu $x]
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$here >= $x0 && $here <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
    }
    if {!$inside} { return $x }
    set x [expr {$x + $step}]
  }
  return $x
}

# Where each pair of legs leaves the bar there are three taps side by side: the leg buffer, which
# drives the two legs and their lanes, and one tap for each of the two spine quarters beside it.
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set taps {}
set branches {}
set lane_sinks {}
foreach x [lsort -real -unique [lmap pin $lane_pins { format %.3f [lindex $pin 2] }]] {
  set tap_x [clear_of_macros $x]
  set side [expr {$x < $root_x ? "w" : "e"}]
  set net [clock_net clock_legs_${side}_out]
  set inst [clock_cell clock_legs_$side BUFx8 $tap_x $root_y $h_net $net]
  set members {}
  foreach pin $lane_pins {
    if {abs([lindex $pin 2] - $x) > 0.01} continue
    [lindex $pin 1] connect $net
    lappend members [sta_pin [lindex $pin 1]]
    lappend lane_sinks [lindex $pin 1] $net
  }
  dict set taps legs_$side [list $inst $net]
  dict set branches legs_$side [list lanes $inst $net legs_$side $members]
  foreach half {n s} offset [list [expr {2 * $row}] [expr {-2 * $row}]] {
    set net [clock_net clock_tap_$half${side}_out]
    set inst [clock_cell clock_tap_$half$side BUFx8 $tap_x [expr {$root_y + $offset}] $h_net $net]
    dict set taps $half$side [list $inst $net]

    # The quarter's free registers and staging SRAMs hang on one more buffer below the tap.
    set free [clock_net clock_free_$half${side}_out]
    set head [clock_cell clock_free_$half$side BUFx8 $tap_x [expr {$root_y + 2 * $offset}] $net $free]
    dict set branches $half$side [list spine $head $free $half$side]
  }
}

# SPINE SINKS
# Each spine clock gate hangs on the tap of its quarter, and every other sink of the port on the
# quarter's free buffer. Each gate's net and each free net is a branch with a tree of its own.
set counts {}
foreach iterm $sinks {
  lassign [center_of [[$iterm getInst] getBBox]] x y
  set quarter [expr {$y >= $root_y ? "n" : "s"}][expr {$x < $root_x ? "w" : "e"}]
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] ne "NULL"} {
    $iterm connect [lindex [dict get $taps $quarter] 1]
    dict set branches [$inst getName] [list spine $inst [[$inst findITerm GCLK] getNet] $quarter]
  } else {
    $iterm connect [lindex [dict get $branches $quarter] 2]
  }
  dict incr counts $quarter
}
puts "spine clock sinks by quarter: $counts"
global_connect

# Only the new cells move: everything placed before is held where it stands.
proc legalize_clock_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}
legalize_clock_cells

# ROUTING RULES
# The trunk, the bar and the legs keep double spacing: the trunk on M7 up the channel, the bar on
# M6 and the legs on M7. The kit's width table has no double width on these layers, and the
# router writes a wider rule at the least width and without its spacing, so the rule sets spacing alone.
create_ndr -name clock_double -spacing *2
foreach net {clock_trunk clock_h clock_legs_w_out clock_legs_e_out} {
  assign_ndr -ndr clock_double -net $net
  set_net_routing -layers [expr {$net eq "clock_trunk" ? "M7" : "M6-M7"}] [get_nets $net]
}

# LOCAL TREES
# The tree builder works on the spine's branches alone, so the H stays as built. It would still
# take the lanes' clock pins into its trees and balance them there, so they leave the legs while
# it runs.
set_propagated_clock [all_clocks]
foreach {iterm net} $lane_sinks { $iterm disconnect }
set tree_nets {}
dict for {name branch} $branches {
  if {[lindex $branch 0] eq "spine"} { lappend tree_nets [[lindex $branch 2] getName] }
}
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list [lmap size $tree_buffers { set size ${size}_ASAP7_75t_$clock_threshold }] \
  -apply_ndr none -max_skew 30
foreach {iterm net} $lane_sinks { $iterm connect $net }
legalize_clock_cells

# SIZING
# Worst late slew over the loads of a net, in ps.
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}] }
  }
  return $worst
}

# Each H-tree buffer takes the smallest size whose loads see no slew over the target at SS,
# from the taps up. The estimates price the trunk and the H by their routing layers.
proc size_by_slew {inst} {
  global clock_buffers clock_slew_target
  set net [[$inst findITerm Y] getNet]
  foreach size $clock_buffers {
    $inst swapMaster [clock_master $size]
    estimate_parasitics -placement
    set slew [load_slew $net]
    if {$slew <= $clock_slew_target} break
  }
  puts [format "%-20s %-8s %5.1f ps at its loads" [$inst getName] $size $slew]
}
dict for {name branch} $branches {
  if {[string match clock_free_* [[lindex $branch 1] getName]]} { size_by_slew [lindex $branch 1] }
}
dict for {name tap} $taps { size_by_slew [lindex $tap 0] }
size_by_slew $root_buffer
size_by_slew $port_buffer

# PADDING
# Every register at both levels is to see the clock at the same time, so that both levels share
# one mean. Each branch gets buffers at its head while they bring its registers' mean latency
# from the bar nearer to that of the latest branch.

# Early and late arrival of the rising clock at a pin, in ps, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

# A lane's view gives its own insertion as its longest and shortest clock tree paths, whose
# midpoint stands for the lane's mean.
proc lane_insertion {slew} {
  global lane_views lane_insertion_default
  set file [open $lane_views/ops_lane_SS.lib]
  set text [read $file]
  close $file
  set found {}
  foreach type {max min} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $type]
    if {![regexp $pattern $text -> template values]} { return $lane_insertion_default }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend found [lindex $values 0]
      continue
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template]
    regexp $pattern $text -> index
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    lappend found [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# Register clock pins below a net, through the tree's buffers; macros count apart.
proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[branch_registers [$output getNet]]
    } else {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# A branch behind an SRAM's own clock gate holds the macro alone, whose clock pin then stands
# for the branch.
proc branch_macros {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [sta_pin $iterm]
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pins {*}[branch_macros [$output getNet]] }
  }
  return $pins
}

proc late_arrival {pin} { lindex [clock_arrival $pin SS] 1 }

# Mean latency of a branch's registers from the bar, taken at the root's output.
proc branch_latency {branch} {
  lassign $branch kind head net name lane_clocks
  set start [late_arrival [get_pins clock_root/Y]]
  set total 0.0
  if {$kind eq "lanes"} {
    foreach pin $lane_clocks {
      set total [expr {$total + [late_arrival $pin] + [lane_insertion [get_property $pin slew_max]]}]
    }
    return [expr {$total / [llength $lane_clocks] - $start}]
  }
  set registers [branch_registers $net]
  if {![llength $registers]} { set registers [branch_macros $net] }
  if {![llength $registers]} { error "clock branch [$net getName] has no registers and no macros" }
  foreach pin $registers { set total [expr {$total + [late_arrival $pin]}] }
  expr {$total / [llength $registers] - $start}
}

estimate_parasitics -placement
set latencies [dict create]
dict for {name branch} $branches { dict set latencies $name [branch_latency $branch] }
set target [tcl::mathfunc::max {*}[dict values $latencies]]

set pad_cell ${clock_pad_buffer}_ASAP7_75t_$clock_threshold
set report [open $reports/clock_padding.rpt w]
puts $report [format "lane insertion %.1f ps at SS by its view, branch target %.1f ps from the bar" \
  [lane_insertion [get_property [lindex [dict get $branches legs_w] 4 0] slew_max]] $target]
# Both pairs of legs take the same number of pads, decided on the mean of the two, so that the
# four lane pins stay together whatever the target.
set lane_pads -1
dict for {name branch} $branches {
  set head [lindex $branch 1]
  set input [expr {[$head findITerm A] ne "NULL" ? "A" : "CLK"}]
  set before [dict get $latencies $name]
  set latency $before
  set added 0
  set lanes [expr {[lindex $branch 0] eq "lanes"}]
  set shared 0.0
  if {$lanes} { set shared [expr {([dict get $latencies legs_w] + [dict get $latencies legs_e]) / 2.0 - $before}] }
  set decided [expr {$lanes && $lane_pads >= 0}]
  while {$decided ? $added < $lane_pads : $latency + $shared < $target && $added < 24} {
    set pad [$block findInst [get_full_name [insert_buffer -buffer_cell $pad_cell \
      -load_pins [list [$head getName]/$input] -buffer_name clock_pad_$name -net_name clock_pad_${name}_net]]]
    estimate_parasitics -placement
    set next [branch_latency $branch]

    # A pad that overshoots by more than the branch falls short is taken out again.
    if {!$decided && $next + $shared - $target > $target - $latency - $shared} {
      set feed [[$pad findITerm A] getNet]
      set between [[$pad findITerm Y] getNet]
      [$head findITerm $input] disconnect
      [$head findITerm $input] connect $feed
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $between
      estimate_parasitics -placement
      break
    }
    set head $pad
    set input A
    set latency $next
    incr added
  }
  if {$lanes && !$decided} { set lane_pads $added }
  puts $report [format "%-30s %5.1f ps, %2d pads, %5.1f ps" $name $before $added $latency]
}
close $report
global_connect
legalize_clock_cells
estimate_parasitics -placement

# REPORTS
set ::clock_tree_built 1
read_sdc $sdc_file
flow_free_scan_enable
set_propagated_clock [all_clocks]
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_corner_slack $reports/cts_slack.rpt
check_placement
flow_check_supplies
flow_check_constraints $reports/cts_constraints.rpt

write_db $::env(FLOW_OUT)
