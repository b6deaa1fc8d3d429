source flow/ops_top/setup.tcl

set tech [ord::get_db_tech]

# DIE
# Both sides are whole multiples of 8.64 um, the step of the lane outline (site, row and every
# metal pitch), so that every track grid is the same seen from either edge and the vertical
# centerline lies on an M5 track. The arm and the channel take their planned sizes and the
# rounding goes to the margins at the die's edges.
set lane [$block findInst u_lane0]
if {$lane eq "NULL"} { error "no instance u_lane0" }
set lane_width [ord::dbu_to_microns [[$lane getMaster] getWidth]]
set lane_height [ord::dbu_to_microns [[$lane getMaster] getHeight]]
set step 8.64
set die_width [expr {ceil((2 * $lane_width + $channel_width + 2 * $edge_margin) / $step) * $step}]
set die_height [expr {ceil((2 * $lane_height + $arm_height + 2 * $edge_margin) / $step) * $step}]
set margin_x [expr {($die_width - 2 * $lane_width - $channel_width) / 2}]
set margin_y [expr {($die_height - 2 * $lane_height - $arm_height) / 2}]
set core_margin 1.08
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "die %.3f x %.3f um, lane %.3f x %.3f um, edge margins %.3f and %.3f um" \
  $die_width $die_height $lane_width $lane_height $margin_x $margin_y]

# TRACKS
# M1 to M3 keep the kit's tracks, which the cells' pins follow. From M4 up every layer starts on
# the die's edge, as in the lane, so a lane whose origin is on a 0.192 um step keeps its pins and
# its free M6 tracks on the top's grid in any orientation.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M5 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M6 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.064
make_tracks M7 -x_offset 0 -x_pitch 0.064 -y_offset 0 -y_pitch 0.064
make_tracks M8 -x_offset 0 -x_pitch 0.08 -y_offset 0 -y_pitch 0.08
make_tracks M9 -x_offset 0 -x_pitch 0.08 -y_offset 0 -y_pitch 0.08
flow_routing_layers

# TRACK ALIGNMENT
# First track and pitch of a layer, across its direction, in database units.
proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} { error "no tracks on $layer_name" }
  if {[$layer getDirection] eq "VERTICAL"} { set lines [$grid getGridX] } else { set lines [$grid getGridY] }
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

# Free tracks of a block on a horizontal layer, in its own coordinates: the gaps that its
# obstructions and pin shapes leave on that layer, wide enough for one wire and its spacing
# on both sides but not for two. Slivers beside the supply pins are left out by taking only
# the most common phase.
proc free_tracks {master layer_name} {
  set layer [$::tech findLayer $layer_name]
  set least [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
  set spans {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer_name} { lappend spans [list [$box yMin] [$box yMax]] }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lassign [track_grid $layer_name] offset pitch
  set phases {}
  set edge 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $edge >= $least && $low - $edge < 2 * $pitch} {
      set center [expr {($edge + $low) / 2}]
      dict lappend phases [expr {$center % $pitch}] $center
    }
    set edge [expr {max($edge, $high)}]
  }
  set tracks {}
  dict for {phase centers} $phases {
    if {[llength $centers] > [llength $tracks]} { set tracks $centers }
  }
  return $tracks
}

# Smallest shift (dbu) that puts every coordinate on its grid; each entry is {coordinate pitch offset}.
proc grid_shift {entries} {
  if {![llength $entries]} { return 0 }
  for {set step 0} {$step <= 1000} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set fits 1
      foreach entry $entries {
        lassign $entry coordinate pitch offset
        if {($coordinate + $shift - $offset) % $pitch != 0} { set fits 0; break }
      }
      if {$fits} { return $shift }
    }
  }
  error "no shift puts $entries on the track grid"
}

# Signal pins give x on vertical layers and y on horizontal ones; for a lane, the free M6
# tracks give y as well, so that the reserved tracks continue the top's own.
proc on_grid_shift {inst {free_layer ""}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      lassign [track_grid [$layer getName]] offset pitch
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend xs [list [expr {([$box xMin] + [$box xMax]) / 2}] $pitch $offset]
      } else {
        lappend ys [list [expr {([$box yMin] + [$box yMax]) / 2}] $pitch $offset]
      }
      break
    }
  }
  if {$free_layer ne ""} {
    set master [$inst getMaster]
    set bbox [$inst getBBox]
    lassign [track_grid $free_layer] offset pitch
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    foreach y [free_tracks $master $free_layer] {
      if {$flipped} { set y [expr {[$master getHeight] - $y}] }
      lappend ys [list [expr {[$bbox yMin] + $y}] $pitch $offset]
    }
    if {![llength [free_tracks $master $free_layer]]} {
      puts "WARNING: [$inst getName] shows no free $free_layer tracks, so only its pins align it"
    }
  }
  list [grid_shift $xs] [grid_shift $ys]
}

proc place_on_grid {inst x y orientation {free_layer ""}} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lassign [on_grid_shift $inst $free_layer] dx dy
  set x [expr {$x + [ord::dbu_to_microns $dx]}]
  set y [expr {$y + [ord::dbu_to_microns $dy]}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  lassign [on_grid_shift $inst $free_layer] dx dy
  if {$dx != 0 || $dy != 0} { error "$name stays off the track grid by $dx $dy dbu" }
  $inst setPlacementStatus FIRM
  puts [format "%-16s %-5s at %.3f %.3f" $name $orientation $x $y]
}

# LANES
# Each lane's port edge faces the arm; the mirrored copies keep their pins on the top's grid.
set lane_x(NW) $margin_x
set lane_y(NW) [expr {$die_height - $margin_y - $lane_height}]
set lane_x(NE) [expr {$die_width - $margin_x - $lane_width}]
set lane_y(NE) $lane_y(NW)
set lane_x(SW) $margin_x
set lane_y(SW) $margin_y
set lane_x(SE) $lane_x(NE)
set lane_y(SE) $margin_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ops_lane"} continue
  set name [$inst getName]
  if {![dict exists $lane_quadrants $name]} { error "lane $name has no quadrant" }
  set quadrant [dict get $lane_quadrants $name]
  place_on_grid $inst $lane_x($quadrant) $lane_y($quadrant) \
    [dict get $lane_orientations $quadrant] $reserved_track_layer
}

# STAGING SRAMS
# Each pair stands upright at one end of the arm, pins facing the logic column between them.
set arm_bottom [expr {$margin_y + $lane_height}]
set arm_top [expr {$die_height - $margin_y - $lane_height}]
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set sram_y [expr {($arm_bottom + $arm_top - $sram_height) / 2}]
set sram_x(u_ingress_ram0) $margin_x
set sram_x(u_ingress_ram1) [expr {$margin_x + $sram_width + $sram_column}]
set sram_x(u_egress_ram1) [expr {$die_width - $margin_x - $sram_width}]
set sram_x(u_egress_ram0) [expr {$sram_x(u_egress_ram1) - $sram_column - $sram_width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set found ""
  foreach name [dict keys $sram_orientations] {
    if {[string match "${name}*" [$inst getName]]} { set found $name }
  }
  if {$found eq ""} { error "staging SRAM [$inst getName] has no place" }
  set x [expr {round($sram_x($found) / 0.054) * 0.054}]
  place_on_grid $inst $x $sram_y [dict get $sram_orientations $found]
}

# PINS
# clk takes the M5 track on the die's vertical centerline. Ingress and egress pins stay within
# the arm and the south pins within the channel, so that none of their wires crosses a lane.
# A speed grade that keeps an earlier release's pins sources instead the place_pin commands
# written from that release's pin table, in the file that pin_placement names, because the pin
# placer would not give the same positions again.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet [list $pattern ${pattern}\[*\]]] { lappend names [get_full_name $port] }
  }
  if {![llength $names]} { error "no ports match $patterns" }
  return $names
}
set channel_west [expr {$margin_x + $lane_width}]
set channel_east [expr {$die_width - $margin_x - $lane_width}]
if {[info exists pin_placement]} {
  source $pin_placement
} else {
  lassign [track_grid $pin_layer_vertical] offset pitch
  set center [ord::microns_to_dbu [expr {$die_width / 2}]]
  set clk_x [ord::dbu_to_microns [expr {$offset + round(($center - $offset) / double($pitch)) * $pitch}]]
  place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clk_x 0.120] -pin_size {0.024 0.240}

  set pin_arm [format "%.3f-%.3f" [expr {$arm_bottom + 2}] [expr {$arm_top - 2}]]
  set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$pin_arm
  set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$pin_arm
  set_io_pin_constraint -pin_names [lsearch -all -inline -not [port_names $south_ports] clk] \
    -region [format "bottom:%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}
flow_check_macros {R0 MY MX R180}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The north and south channels carry the clock trunk and the scan and reset wires, so the
# placer keeps logic out of them; soft blockages still let repair put buffers there.
create_blockage -region [list $channel_west $margin_y $channel_east $arm_bottom] -soft
create_blockage -region [list $channel_west $arm_top $channel_east [expr {$die_height - $margin_y}]] -soft

flow_check_constraints $reports/floorplan_constraints.rpt

write_db $::env(FLOW_OUT)
