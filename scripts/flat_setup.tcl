source flow/common/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# LIBRARIES
# The lanes are read as netlists, so only the cells and the SRAMs have Liberty views here.
set flat_corners $::env(FLAT_CORNERS)
define_corners {*}$flat_corners
foreach corner $flat_corners {
  foreach file [concat $cell_libs($corner) $macro_libs] { read_liberty -corner $corner $file }
}

# NETLISTS
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ops_top
set lanes [lsort [lmap cell [get_cells *] {
  expr {[get_property $cell ref_name] eq "ops_lane" ? [get_full_name $cell] : [continue]}
}]]
if {[llength $lanes] != 4} { error "[llength $lanes] lanes in the top netlist, not four" }

# PARASITICS
# The kit has one set of extraction rules, so both corners take the same files. Each lane
# takes the one lane file by its instance path.
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes { read_spef -path $lane $::env(FLAT_LANE_SPEF) }

# CONSTRAINTS
# The top's constraints hold for the whole design. The lanes' SRAMs add their own derates.
set ::clock_tree_built 1
read_sdc $constraints_dir/ops_top_$::env(FLAT_MODE).sdc
set lane_srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $lane_srams
set_timing_derate -late 1.10 -cell_delay $lane_srams
set_propagated_clock [all_clocks]

# Leaf pins on the inside of a lane port: its loads for an input, its driver for an output.
proc lane_port_leaves {lane port} {
  set net [get_nets -quiet $lane/$port]
  if {![llength $net]} { return {} }
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || ![string match $lane/* [get_full_name $pin]]} continue
    lappend leaves $pin
  }
  return $leaves
}

# Early and late arrival of the rising clock at a pin, in ps, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  list $early $late
}
