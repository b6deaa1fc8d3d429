source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set flat_corners $::env(FLAT_CORNERS)
define_corners {*}$flat_corners
foreach corner $flat_corners {
  foreach file $cell_libs($corner) { read_liberty -corner $corner $file }
}

read_verilog tests/flat_timing/gate.v
link_design flat_gate
set lanes {}

read_sdc tests/flat_timing/gate.sdc
set_propagated_clock [all_clocks]
