# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# The shift enable falls after the last shift pulse and rises after the capture pulse, so it is
# timed here as an input at the shift clock, into every scan flop's enable and every clock gate's
# test pin. It has no case analysis in this mode.

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT ELECTRICAL
set_load 5 [all_outputs]

# Timing views leave the driver out, because the top's own driving cell takes its place.
if {![info exists ::ideal_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the lane's registers, so insertion delay cancels.
# Shift runs at 100 MHz and gives the top 40% of the period on every port. The scan inputs get
# 45%, because they reach the lane from the top's own scan ports, which take 40%, through the
# spine. Hold does not depend on the period, so the minimums are the functional ones.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill link
set_input_delay {*}$outside -max 4000 [get_ports fill_valid]
set_input_delay {*}$outside -min 30 [get_ports fill_valid]
set_input_delay {*}$outside -max 4000 [get_ports {fill_data[*]}]
set_input_delay {*}$outside -min 10 [get_ports {fill_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports fill_credit]
set_output_delay {*}$outside -min -40 [get_ports fill_credit]

# Sequence link
set_output_delay {*}$outside -max 4000 [get_ports seq_valid]
set_output_delay {*}$outside -min -20 [get_ports seq_valid]
set_output_delay {*}$outside -max 4000 [get_ports {seq_data[*]}]
set_output_delay {*}$outside -min -60 [get_ports {seq_data[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {seq_bytes[*]}]
set_output_delay {*}$outside -min -50 [get_ports {seq_bytes[*]}]
set_output_delay {*}$outside -max 4000 [get_ports seq_last]
set_output_delay {*}$outside -min -70 [get_ports seq_last]
set_input_delay {*}$outside -max 4000 [get_ports seq_credit]
set_input_delay {*}$outside -min 30 [get_ports seq_credit]

# Ring
set_input_delay {*}$outside -max 4000 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {ring_out[*]}]

# Reset
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max 4500 [get_ports scan_en]
set_input_delay {*}$outside -min 30 [get_ports scan_en]
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -70 [get_ports {scan_out[*]}]
