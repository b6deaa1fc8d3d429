source flow/ops_lane/setup.tcl

# The finished lane, extracted as the eco stage reads it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# RELAXATION CLASSES
# The settle loop closes through the literal, run, phase and forced registers and the head slot,
# and every slot compares the price registers with its pending arrival each cycle. Both must keep
# 100 ps at SS, because the loop cannot be pipelined.
set scene [sta::find_scene SS]
set loop_registers [get_cells {u_relax.literal* u_relax.run* u_relax.phase* u_relax.forced* u_relax.slot_cost[1]* u_relax.slot_valid[1]*}]
set slot_registers [get_cells {u_relax.slot_cost* u_relax.slot_valid* u_relax.slot_length* u_relax.slot_offset*}]
set price_registers [get_cells {u_relax.price_*}]
set floor 100.0
if {[info exists ::env(RELAX_DAMAGE)]} {
  # The damaged copy makes every cell on the worst loop path three times slower, as a swap to
  # slower thresholds and sizes would.
  set path [lindex [find_timing_paths -path_delay max -from $loop_registers -scene $scene -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} { lappend cells [get_cells -of_objects $pin] }
  }
  set_timing_derate -late 3.0 -cell_delay $cells
}

set file [open $::env(FLOW_OUT) w]
set failed 0
foreach {class from to} [list loop $loop_registers $loop_registers \
    loop_out $loop_registers {} \
    slot_update $price_registers $slot_registers] {
  set options [list -from $from]
  if {[llength $to]} { lappend options -to $to }
  set paths [find_timing_paths -path_delay max -scene $scene -group_path_count 5000 -endpoint_path_count 1 {*}$options]
  if {![llength $paths]} { error "no $class paths" }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set near 0
  foreach path $paths { if {[get_property $path slack] < $floor} { incr near } }
  puts $file [format "%-12s %8.1f ps  %4d endpoints under %.0f ps  %s -> %s" $class $slack $near $floor \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$slack < $floor} { set failed 1 }
}
close $file
if {$failed} { error "RELAX FAIL: a relaxation class has less than $floor ps at SS, see $::env(FLOW_OUT)" }
puts "RELAX PASS: see $::env(FLOW_OUT)"
