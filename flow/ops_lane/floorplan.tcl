source flow/ops_lane/setup.tcl

# OUTLINE
# Cells: 3,017 um2 after the scan swap (2,680 synthesized plus 0.073 um2 on each of 4,625 flops).
# SRAMs: 5 x 16.72 x 42 + 2 x 16.72 x 84 = 6,320 um2. At 53% the lane needs 17,617 um2.
# Both sides are whole multiples of 8.64 um, the least common multiple of the site (0.054), the row
# (0.27) and the M1 to M9 pitches, so that a mirrored lane keeps every track on the top's grid.
# The height of 14 steps holds the 84 um chain SRAMs over a 36 um band of logic. The width of 17
# steps gives 146.88 x 120.96 um (52.6%), and the SRAM row (145.36 um) just fits inside the core.
set width 146.88
set height 120.96
set margin 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# TRACKS
# M1 to M3 keep the kit's tracks, which the cells' pins follow. From M4 up every layer starts on the
# die's edge, so its tracks are the same seen from either side and the port edge's midpoint is a track.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M5 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048

# Every third M6 track (0, 0.192, 0.384 ..) belongs to the top. The lane gets only the other two,
# which the mirror about the lane's middle maps onto each other as 120.96 is a multiple of 0.192.
make_tracks M6 -x_offset 0 -x_pitch 0.048 -y_offset 0.064 -y_pitch 0.192
make_tracks M6 -x_offset 0 -x_pitch 0.048 -y_offset 0.128 -y_pitch 0.192
flow_routing_layers

# SRAMS
# The SRAMs stand in one row under the north edge, the far side from the ports, listed west to east.
# Each pair faces its pins (west edge at R0) across a 6 um channel, and the pairs stand back to back
# 2.16 um apart, two row halos. The head table faces the chain pair, whose unit it shares. The row
# ends at the east core edge, so the window pair stands nearest the fill and sequence pins.
set sram_row {
  u_node0       MY 0
  u_node1       R0 6
  u_head        MY 2.16
  u_chain0      MY 6
  u_chain1      R0 6
  u_window_even MY 2.16
  u_window_odd  R0 6
}

# A macro's M4 pins (0.06 above its origin, 0.288 apart) meet the M4 tracks when its origin lies on a
# row boundary 0.27 x (8i + 6) um up, so each SRAM sits at the highest such row below the core top.
proc sram_row_y {macro_height top} {
  set row [expr {int(floor(($top - $macro_height) / 0.27))}]
  while {$row % 8 != 6} { incr row -1 }
  return [expr {$row * 0.27}]
}

set row_width 0
set placements {}
foreach {pattern orientation gap} $sram_row {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern.* [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "SRAM $pattern matches [llength $found] macros" }
  set inst [lindex $found 0]
  set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set row_width [expr {$row_width + $gap}]
  lappend placements $inst $orientation $row_width $macro_height
  set row_width [expr {$row_width + $macro_width}]
}
set row_start [expr {$width - $margin - $row_width}]
set row_start [expr {$margin + floor(($row_start - $margin) / 0.054) * 0.054}]
foreach {inst orientation x macro_height} $placements {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {$row_start + $x}] [sram_row_y $macro_height [expr {$height - $margin}]]]
  $inst setPlacementStatus FIRM
}
puts "SRAM row: [format %.2f $row_width] um from x = [format %.2f $row_start]"
flow_check_macros $macro_orientations

# TAPS
# The kit allows 30 um from any cell to a tap. Taps every 25 um in each row keep every cell within
# 12.5 um. The 1.08 um side halo leaves 3.8 um of rows in each 6 um pin channel for hold buffers.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.08 -halo_width_y 1.08

# PINS
# Every pin is on M5 at the south edge. The clock takes the midpoint. Fill, sequence and ring pins
# fill the east half, toward the die's center at R0, 7 tracks apart (0.336 um). Reset and scan
# pins stand west of the clock. No pin comes within 0.3 um of an M5 strap.
set pin_depth 0.384
proc pin_track_free {x} {
  global m5_strap_offset m5_strap_pitch m5_strap_spacing m5_strap_width margin
  foreach shift [list 0 [expr {$m5_strap_spacing + $m5_strap_width}]] {
    set phase [expr {fmod($x - $margin - $m5_strap_offset - $shift, $m5_strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $m5_strap_pitch}] }
    if {$phase < 0.3 || $phase > $m5_strap_pitch - 0.3} { return 0 }
  }
  return 1
}
proc place_edge_pins {ports start step} {
  global pin_depth
  set x $start
  foreach port $ports {
    while {![pin_track_free $x]} { set x [expr {$x + 0.048 * ($step > 0 ? 1 : -1)}] }
    place_pin -pin_name $port -layer M5 -location [list [format %.3f $x] [expr {$pin_depth / 2}]] \
      -pin_size [list 0.024 $pin_depth]
    set x [expr {$x + $step}]
  }
  return $x
}
proc port_bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set middle [expr {$width / 2}]
place_edge_pins clk $middle 0.384
set inner_ports [concat \
  [port_bits fill_valid] [port_bits fill_data*] [port_bits fill_credit] \
  [port_bits seq_valid] [port_bits seq_data*] [port_bits seq_bytes*] [port_bits seq_last] [port_bits seq_credit] \
  [port_bits ring_in*] [port_bits ring_out*]]
set end [place_edge_pins $inner_ports [expr {$middle + 2.016}] 0.336]
if {$end > $width - 1.0} { error "port pins run past the east corner ($end um)" }
place_edge_pins [concat rst_n scan_en [port_bits scan_in*] [port_bits scan_out*]] [expr {$middle - 2.016}] -0.384

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

flow_check_constraints $reports/floorplan_constraints.rpt

write_db $::env(FLOW_OUT)
