source flow/$::env(FLOW_LEVEL)/setup.tcl

set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# SPARE MASTERS
proc spare_master {base} {
  global db spare_threshold
  set master [$db findMaster ${base}_ASAP7_75t_$spare_threshold]
  if {$master eq "NULL"} { error "no spare master ${base}_ASAP7_75t_$spare_threshold" }
  return $master
}

set group_cells {}
foreach entry $spare_group {
  lassign $entry base count
  set master [spare_master $base]
  for {set k 1} {$k <= $count} {incr k} { lappend group_cells [list [string tolower $base]_$k $master] }
}
set tie_master [spare_master $spare_tie]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}

# TIES
# Each tie holds at most spare_tie_loads inputs, within its pin's capacitance limit at SS.
set inputs 0
foreach cell $group_cells {
  foreach mterm [[lindex $cell 1] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} { incr inputs }
  }
}
set ties [expr {($inputs + $spare_tie_loads - 1) / $spare_tie_loads}]

# GROUP LAYOUT
# The ties go in the middle rows, and the other cells, widest first, into the row that is
# shortest so far.
set middle [expr {$spare_rows / 2}]
for {set row 0} {$row < $spare_rows} {incr row} {
  set layout($row) {}
  set length($row) 0
}
for {set k 1} {$k <= $ties} {incr k} {
  set row [expr {($middle + $k - 1) % $spare_rows}]
  lappend layout($row) [list tielo_$k $tie_master]
  incr length($row) [$tie_master getWidth]
}
set widest {}
foreach cell $group_cells { lappend widest [list [[lindex $cell 1] getWidth] {*}$cell] }
foreach entry [lsort -integer -decreasing -index 0 $widest] {
  set cell [lrange $entry 1 2]
  set shortest 0
  for {set row 1} {$row < $spare_rows} {incr row} {
    if {$length($row) < $length($shortest)} { set shortest $row }
  }
  lappend layout($shortest) $cell
  incr length($shortest) [[lindex $cell 1] getWidth]
}
set group_width [tcl::mathfunc::max {*}[lmap row [array names length] { set length($row) }]]

# Cells may slide along their row (spare_slide) to clear a tap. The footprint that must stay clear
# of every keep-out allows for that and for the rounding of the centre to a row.
set slide [ord::microns_to_dbu $spare_slide]
set half_width [expr {$group_width / 2 + $slide}]
set half_height [expr {($spare_rows + 1) * $row_height / 2}]

# KEEP-OUTS
# Each is a box in database units with its reason.
set keepouts {}
set clearance [ord::microns_to_dbu $spare_clearance]
proc grown {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Macros keep their halo and the clearance, and other fixed cells the clearance alone. Taps and
# end caps are locked, not fixed, and the groups are placed around them.
set halo [ord::microns_to_dbu $spare_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [concat [grown [$inst getBBox] [expr {$halo + $clearance}]] [list "macro [$inst getName]"]]
  } elseif {[$inst getPlacementStatus] in {FIRM FIXED COVER}} {
    lappend keepouts [concat [grown [$inst getBBox] $clearance] [list "fixed cell [$inst getName]"]]
  }
}

# Soft blockages too: the top's channels carry the clock trunk and the scan and reset wires.
foreach blockage [$block getBlockages] {
  lappend keepouts [concat [grown [$blockage getBBox] 0] [list "channel (placement blockage)"]]
}

# PORT EDGES
# The pins of each die edge, with the port rows that the level keeps over them. In the lane the
# port buffers and registers fill the six rows over the pins, and legalization needs them free.
set die [$block getDieArea]
set depth [expr {$spare_port_rows($design) * $row_height + $clearance}]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] == 0 && [$box xMax] == 0} continue
  set gaps [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  if {![info exists span($side)]} {
    set span($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $span($side) x0 y0 x1 y1
  set span($side) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
foreach side [lsort [array names span]] {
  lassign $span($side) x0 y0 x1 y1
  switch $side {
    south { set box [list [expr {$x0 - $clearance}] $y0 [expr {$x1 + $clearance}] [expr {[$core yMin] + $depth}]] }
    north { set box [list [expr {$x0 - $clearance}] [expr {[$core yMax] - $depth}] [expr {$x1 + $clearance}] $y1] }
    west { set box [list $x0 [expr {$y0 - $clearance}] [expr {[$core xMin] + $depth}] [expr {$y1 + $clearance}]] }
    east { set box [list [expr {[$core xMax] - $depth}] [expr {$y0 - $clearance}] $x1 [expr {$y1 + $clearance}]] }
  }
  lappend keepouts [concat $box [list "port edge $side"]]
}

# CLOCK PORT
# The port that the clock is defined on. Its net is the root of the tree at both levels.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend clock_ports $bterm }
  }
}
set clock_ports [lsort -unique $clock_ports]
if {[llength $clock_ports] != 1} { error "spare flops need one clock port, found [llength $clock_ports]" }
set clock_port [lindex $clock_ports 0]
set clock_net [$clock_port getNet]

# CLOCK TREE
# The top's H-tree buffers are placed from the same geometry by the clock tree stage: the port
# buffer 3 um over the clk pin, the root where the lanes' clock pins are centred, and at each
# pair of legs a column of five buffers on the bar, moved toward the root until 2 um clear of
# every macro's halo. Groups keep clear of them. In the lane the tree builder places its
# buffers among the flops after this stage, and legalization moves them around the groups.
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set lane_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ops_lane"} { lappend lane_clocks [box_centre [[$inst findITerm clk] getBBox]] }
}
if {[llength $lane_clocks]} {
  set tree_points {}
  set clock_clearance [ord::microns_to_dbu $spare_clock_clearance]
  lassign [box_centre [$clock_port getBBox]] port_x port_y
  set root_x [expr {[tcl::mathop::+ {*}[lmap pin $lane_clocks { lindex $pin 0 }]] / [llength $lane_clocks]}]
  set root_y [expr {[tcl::mathop::+ {*}[lmap pin $lane_clocks { lindex $pin 1 }]] / [llength $lane_clocks]}]
  lappend tree_points clock_port_buffer $port_x [expr {$port_y + [ord::microns_to_dbu 3.0]}] 0
  lappend tree_points clock_root $root_x $root_y 0

  set macro_boxes {}
  set margin [ord::microns_to_dbu [expr {$spare_halo + 2.0}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [grown [$inst getBBox] $margin] }
  }
  foreach x [lsort -integer -unique [lmap pin $lane_clocks { lindex $pin 0 }]] {
    set step [expr {$x < $root_x ? 216 : -216}]
    while {abs($x - $root_x) > 1000} {
      set inside 0
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $root_y >= $y0 && $root_y <= $y1} { set inside 1; break }
      }
      if {!$inside} break
      incr x $step
    }
    set side [expr {$x < $root_x ? "w" : "e"}]
    lappend tree_points clock_legs_$side $x $root_y [expr {4 * $row_height}]
  }
  foreach {name x y reach} $tree_points {
    puts [format "spares: clear of %s at %.3f %.3f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend keepouts [list [expr {$x - $clock_clearance}] [expr {$y - $reach - $clock_clearance}] \
      [expr {$x + $clock_clearance}] [expr {$y + $reach + $clock_clearance}] "clock tree at $name"]
  }
}

# What a group's footprint at x y would meet, or nothing.
proc blocked {x y} {
  global keepouts core half_width half_height
  set x0 [expr {$x - $half_width}]
  set y0 [expr {$y - $half_height}]
  set x1 [expr {$x + $half_width}]
  set y1 [expr {$y + $half_height}]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { return "core edge" }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1 reason
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return $reason }
  }
  return ""
}

# ROWS
# The row pieces at each height, and the spans that locked and fixed cells already take there.
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc take {x0 y0 x1 y1} {
  global taken row_height core
  set first [expr {[$core yMin] + max(0, ($y0 - [$core yMin]) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} { lappend taken($y) [list $x0 $x1] }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Where a row of cells of the given width starts near x, on the site grid of a row piece at y
# and clear of taken spans, as the start and the row's orientation, or nothing if no place is free.
proc row_start {x y width} {
  global pieces taken site_width slide
  if {![info exists pieces($y)]} { return "" }
  for {set shift 0} {$shift <= $slide} {incr shift $site_width} {
    foreach sign {1 -1} {
      foreach piece $pieces($y) {
        lassign $piece x0 x1 orient
        set start [expr {$x0 + round(double($x + $sign * $shift - $x0) / $site_width) * $site_width}]
        if {$start < $x0 || $start + $width > $x1} continue
        set free 1
        if {[info exists taken($y)]} {
          foreach span $taken($y) {
            if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} { set free 0; break }
          }
        }
        if {$free} { return [list $start $orient] }
      }
    }
  }
  return ""
}

# Whether every row of a group centred at x y finds its place. A footprint clear of the keep-outs
# can still meet a row that is cut short or taken, near a lane's halo say.
proc fits {x y} {
  global core row_height spare_rows length
  set first_row [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height - $spare_rows / 2.0) * $row_height}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set row_y [expr {$first_row + $row * $row_height}]
    if {[row_start [expr {$x - $length($row) / 2}] $row_y $length($row)] eq ""} { return 0 }
  }
  return 1
}

# GRID
# Group centres lie a pitch apart on a grid centred on the core. A point whose footprint meets a
# keep-out moves to the nearest free place within half a pitch, searched in steps of two rows.
set pitch [ord::microns_to_dbu $spare_pitch($design)]
set step [expr {2 * $row_height}]
set reach [expr {$pitch / 2}]
set offsets {}
for {set dy [expr {-($reach / $step) * $step}]} {$dy <= $reach} {incr dy $step} {
  for {set dx [expr {-($reach / $step) * $step}]} {$dx <= $reach} {incr dx $step} {
    set distance [expr {hypot($dx, $dy)}]
    if {$distance > 0 && $distance <= $reach} { lappend offsets [list $distance $dy $dx] }
  }
}
set offsets [lsort -real -index 0 $offsets]

set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [expr {max(1, round(double([$core xMax] - [$core xMin]) / $pitch))}]
set lines [expr {max(1, round(double([$core yMax] - [$core yMin]) / $pitch))}]
set sites {}
set dropped {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x + round(($i - ($columns - 1) / 2.0) * $pitch)}]
    set y [expr {$core_y + round(($j - ($lines - 1) / 2.0) * $pitch)}]
    set reason [blocked $x $y]
    if {$reason eq "" && [fits $x $y]} {
      lappend sites [list $x $y $x $y]
      continue
    }
    if {$reason eq ""} { set reason "rows taken" }
    set found 0
    foreach offset $offsets {
      lassign $offset distance dy dx
      if {[blocked [expr {$x + $dx}] [expr {$y + $dy}]] eq "" && [fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
        lappend sites [list $x $y [expr {$x + $dx}] [expr {$y + $dy}]]
        set found 1
        break
      }
    }
    if {!$found} { lappend dropped [list $x $y $reason] }
  }
}
if {![llength $sites]} { error "no spare group fits on the $spare_pitch($design) um grid" }

# FILL-IN
# Logic that the grid leaves further than the plan's reach from every group (in the channels
# between macros, say) gets a group of its own at the free place nearest to it, farthest cell
# first, until every logic cell is within reach or has no free place within reach, which the
# report lists. Groups keep clear of each other.
proc is_logic {inst} {
  global tap_cell
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getName] ne $tap_cell && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}
proc footprint {x y} {
  global half_width half_height
  list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]
}
foreach site $sites {
  lassign $site grid_x grid_y x y
  lappend keepouts [list {*}[footprint $x $y] "spare group"]
}
set reach [ord::microns_to_dbu $spare_reach($design)]
set fine [expr {4 * $site_width}]
set near {}
for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-($reach / $fine) * $fine}]} {$dx <= $reach} {incr dx $fine} {
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $reach} { lappend near [list $distance $dx $dy] }
  }
}
set near [lsort -integer -index 0 $near]
set logic {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  lassign [box_centre [$inst getBBox]] x y
  set nearest inf
  foreach site $sites {
    set nearest [expr {min($nearest, abs($x - [lindex $site 2]) + abs($y - [lindex $site 3]))}]
  }
  lappend logic [list $x $y $nearest [$inst getName]]
}
set unreachable {}
while 1 {
  set far -1
  set far_distance $reach
  set k 0
  foreach cell $logic {
    if {[lindex $cell 2] > $far_distance} {
      set far $k
      set far_distance [lindex $cell 2]
    }
    incr k
  }
  if {$far < 0} break
  lassign [lindex $logic $far] x y distance name
  set place ""
  foreach offset $near {
    lassign $offset distance dx dy
    if {[blocked [expr {$x + $dx}] [expr {$y + $dy}]] eq "" && [fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
      set place [list [expr {$x + $dx}] [expr {$y + $dy}]]
      break
    }
  }
  if {$place eq ""} {
    lappend unreachable [list $name $x $y [lindex $logic $far 2] [lindex [split [blocked $x $y] " "] 0]]
    lset logic $far 2 -1
    continue
  }
  lassign $place px py
  lappend sites [list $x $y $px $py]
  lappend keepouts [list {*}[footprint $px $py] "spare group"]
  set k 0
  foreach cell $logic {
    lassign $cell cx cy nearest
    if {$nearest >= 0} { lset logic $k 2 [expr {min($nearest, abs($cx - $px) + abs($cy - $py))}] }
    incr k
  }
}

# GROUP PLACEMENT
# Spares are firm, so that legalization moves the placed logic off them and leaves them standing.
set groups {}
set number 0
foreach site $sites {
  lassign $site grid_x grid_y x y
  set name [format spare_g%02d [incr number]]
  set first_row [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height - $spare_rows / 2.0) * $row_height}]
  set places {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set row_y [expr {$first_row + $row * $row_height}]
    set start [row_start [expr {$x - $length($row) / 2}] $row_y $length($row)]
    if {$start eq ""} {
      error [format "group %s cannot be placed in row %.3f um near %.3f um" $name \
        [ord::dbu_to_microns $row_y] [ord::dbu_to_microns $x]]
    }
    lassign $start cell_x orient
    foreach cell $layout($row) {
      lassign $cell label master
      lappend places [list ${name}_$label $master $cell_x $row_y $orient]
      incr cell_x [$master getWidth]
    }
    take [lindex $start 0] $row_y $cell_x [expr {$row_y + $row_height}]
  }

  set members {}
  foreach place $places {
    lassign $place inst_name master cell_x cell_y orient
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lappend members $inst
  }
  lappend groups [list $name $grid_x $grid_y $members [expr {$x != $grid_x || $y != $grid_y}]]
}

# CONNECTIONS
# Every spare input sits on its group's tie net, and the outputs stay open until an ECO uses
# them. The spare flop clocks from the clock port's net, ahead of every gate, so that the tree
# builder balances it with the other registers.
set kept {}
foreach group $groups {
  lassign $group name grid_x grid_y members
  set tie_nets {}
  for {set k 1} {$k <= $ties} {incr k} {
    set tie [$block findInst ${name}_tielo_$k]
    set tie_net [odb::dbNet_create $block ${name}_lo_$k]
    [$tie findITerm $tie_pin] connect $tie_net
    lappend tie_nets $tie_net
    lappend kept [$tie getName]
  }
  set load 0
  foreach inst $members {
    if {[string match *_tielo_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_loads}]]
        incr load
      }
    }
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { lappend kept [$inst getName] }
  }
}
global_connect
flow_check_supplies

# DONT TOUCH
# Gates, buffers and ties only. A dont_touch flop stops the tree builder, which must take the
# spare flops as sinks.
set_dont_touch [get_cells $kept]

# REPORT
proc spare_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set report [open $reports/spares.rpt w]
puts $report [format "%-10s %9s %9s %6s %9s %s" group x_um y_um cells area_um2 "moved from grid point"]
set centres {}
set total_area 0.0
set by_master [dict create]
foreach group $groups {
  lassign $group name grid_x grid_y members moved
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set area 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set area [expr {$area + [spare_area $inst]}]
    dict incr by_master [[$inst getMaster] getName]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lappend centres $name $x $y
  set total_area [expr {$total_area + $area}]
  set moved [expr {$moved ? [format "%.3f %.3f" [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y]] : ""}]
  puts $report [format "%-10s %9.3f %9.3f %6d %9.3f %s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [llength $members] $area $moved]
}

# The farthest logic cell from the centre of its nearest group, along the routing directions, as
# globally placed.
set farthest 0
set farthest_cell ""
set farthest_group ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[string match spare_g* [$inst getName]]} continue
  lassign [box_centre [$inst getBBox]] x y
  set nearest inf
  foreach {name group_x group_y} $centres {
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $name
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
    set farthest_group $nearest_group
  }
}

puts $report ""
puts $report "dropped grid points [llength $dropped]"
foreach point $dropped {
  lassign $point x y reason
  puts $report [format "  %9.3f %9.3f  %s, no free place within %.1f um" [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $reason [expr {$spare_pitch($design) / 2}]]
}

puts $report ""
puts $report "logic cells with no free place for a group within $spare_reach($design) um: [llength $unreachable]"
set by_reason [dict create]
foreach cell $unreachable { dict incr by_reason [lindex $cell 4] }
dict for {reason count} $by_reason { puts $report [format "  %5d where a group would meet its %s" $count $reason] }
puts $report "  the farthest, from the nearest group of the grid:"
foreach cell [lrange [lsort -integer -decreasing -index 3 $unreachable] 0 9] {
  lassign $cell name x y distance reason
  puts $report [format "  %s at %.3f %.3f um, %.2f um, %s" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance] $reason]
}

puts $report ""
puts $report "cells by master"
dict for {master count} [lsort -stride 2 $by_master] { puts $report [format "  %-24s %4d" $master $count] }
puts $report "groups $number: a grid of $spare_pitch($design) um, and fill-ins to $spare_reach($design) um"
puts $report "spare cells [tcl::mathop::+ {*}[dict values $by_master]]"
puts $report [format "spare cell area %.3f um2" $total_area]
puts $report [format "farthest logic cell %s, %.2f um from the centre of %s (Manhattan, as globally placed)" \
  $farthest_cell [ord::dbu_to_microns $farthest] $farthest_group]
close $report
puts [format "spares: %d groups, %.3f um2, farthest logic cell %.2f um from a group, %d grid points dropped" \
  $number $total_area [ord::dbu_to_microns $farthest] [llength $dropped]]

write_db $::env(FLOW_OUT)
