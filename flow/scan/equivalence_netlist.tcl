source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/scan/scan_outputs.tcl

remove_scan_outputs $block
write_verilog -remove_cells [list $tap_cell] $::env(FLOW_OUT)
