source flow/ops_top/setup.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails with M5 and M6 straps feed the spine's cells, at the lane's 8.64 um pitch. M7
# straps run over the whole die, the lanes included, and M8 and M9 carry the mesh to the bumps.
# The core starts 1.08 um in, and each offset puts the strap centres on the layer's tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.74
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.0 -pitch 8.64 -offset 1.592

# A lane's current enters the top along its M6 straps, and the worst drop was on the M6 run from
# the lane's middle to the nearest M7 strap. The M7 straps therefore stand in VDD and VSS pairs
# 0.672 um either side of every lane's vertical centerline, which leaves a 0.8 um gap there for
# the clock leg to the lane's clock pin. The pitch divides the distance between the lane columns.
set m7_width 0.544
set m7_pitch 8.256
set m7_half_gap 0.672
set lane_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ops_lane"} continue
  set box [$inst getBBox]
  lappend lane_centers [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_centers [lsort -real -unique $lane_centers]
set columns [expr {([lindex $lane_centers end] - [lindex $lane_centers 0]) / $m7_pitch}]
if {abs($columns - round($columns)) > 1e-6} { error "lane columns are not a whole number of M7 pitches apart" }
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr {fmod([lindex $lane_centers 0] - $m7_half_gap - $m7_width / 2 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {2 * $m7_half_gap - $m7_width}] \
  -pitch $m7_pitch -offset [format %.3f $m7_offset]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch $mesh_pitch -offset 0.76
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch $mesh_pitch -offset 0.76
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# A lane's supply pins are its M6 straps, reached from the M7 straps that cross it.
define_pdn_grid -name lanes -macro -cells ops_lane -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# STAGING SRAMS
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# CHECKS
flow_check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

# BUMPS
# Supply bumps of 16 um stand on a square array of the stated pitch, centered on the die, VDD
# and VSS on alternate sites as on a checkerboard. Each source is the part of the M9 straps under
# its bump, never a whole strap.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
foreach net {VDD VSS} parity {0 1} voltage {0.63 0.0} {
  set file [open [file dirname $::env(FLOW_OUT)]/bumps_$net.csv w]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} continue
      puts $file [format "%.3f,%.3f,%.1f,%.2f" [expr {$first_x + $i * $bump_pitch}] \
        [expr {$first_y + $j * $bump_pitch}] $bump_size $voltage]
    }
  }
  close $file
}
puts "bumps: $columns x $rows sites at $bump_pitch um"

write_db $::env(FLOW_OUT)
