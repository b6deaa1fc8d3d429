source flow/common/kit.tcl
set design ops_lane
set sdc_file $constraints_dir/ops_lane_func.sdc
set top_routing_layer M6
set scan_chains 4
set macro_orientations {R0 MY}

source flow/common/setup.tcl

# POWER GRID
# Straps of each net lie 8.64 um apart and the two nets about half a pitch apart, so that every
# 16.72 um SRAM is crossed by two of each. An offset counts from the core edge to the first strap's
# centre, and the offsets and spacings put every centre on an M5 or M6 track.
set m5_strap_width 0.12
set m5_strap_pitch 8.64
set m5_strap_spacing 4.2
set m5_strap_offset 2.196
set m6_strap_width 0.288
set m6_strap_pitch 8.64
set m6_strap_spacing 4.0
set m6_strap_offset 2.148

# PORT STRIP
# The first 0.6 um inside the port edge is left to the top on M5 and M6, so that its vias onto the
# M5 pins have room for their enclosures. The lane reaches each pin from M4.
set port_strip_depth 0.6

# SPEED GRADE
# A grade's own settings, in the file that FLOW_GRADE names, take the place of those above.
if {[info exists ::env(FLOW_GRADE)]} { source $::env(FLOW_GRADE) }

# RELAXATION MARGIN
# The settle loop's paths must keep 100 ps at SS (make lane-relax-report), but repair stops at
# zero slack. Where a grade's settings give relax_repair_margin, those paths are repaired once
# more under a bound of the period less that margin, which is taken off again afterwards. The
# bound only tightens the loop's own paths inside this step.
proc repair_relax_margin {} {
  global relax_repair_margin
  if {![info exists relax_repair_margin]} return
  set loop_registers [get_cells {u_relax.literal* u_relax.run* u_relax.phase* u_relax.forced* u_relax.slot_cost[1]* u_relax.slot_valid[1]*}]
  set bound [expr {[get_property [get_clocks clk] period] - $relax_repair_margin}]
  set_max_delay $bound -from $loop_registers
  repair_timing -setup -repair_tns 100
  unset_path_exceptions -setup -from $loop_registers
}
