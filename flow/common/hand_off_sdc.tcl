source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)

# HAND-OFF CONSTRAINTS
# The mode's SDC read on the finished database and written out again, so that every budget
# stands as a plain delay from the reference pin that the mean clock arrival picked at SS, and
# the file needs no script of ours.
set design $::env(FLOW_LEVEL)
set libraries [concat $cell_libs(SS) $macro_libs]
if {$design eq "ops_top"} { lappend libraries $::env(TOP_LANE_VIEWS)/ops_lane_SS.lib }
foreach file $libraries { read_liberty $file }
read_db $::env(FLOW_IN)

set ::clock_tree_built 1
read_sdc $constraints_dir/${design}_$::env(FLOW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(FLOW_OUT)
