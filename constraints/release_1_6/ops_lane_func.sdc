# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode holds the shift enable low, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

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
# The low-power revision's flat timing gave seq_bytes 132.0 ps and seq_credit 269.1 ps, so their
# maximums leave 45 ps over those figures.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fill link
set_input_delay {*}$outside -max 750 [get_ports fill_valid]
set_input_delay {*}$outside -min 30 [get_ports fill_valid]
set_input_delay {*}$outside -max 750 [get_ports {fill_data[*]}]
set_input_delay {*}$outside -min 10 [get_ports {fill_data[*]}]
set_output_delay {*}$outside -max 190 [get_ports fill_credit]
set_output_delay {*}$outside -min -40 [get_ports fill_credit]

# Sequence link
# A negative minimum asks the lane to hold the output that long after its mean clock edge.
set_output_delay {*}$outside -max 750 [get_ports seq_valid]
set_output_delay {*}$outside -min -20 [get_ports seq_valid]
set_output_delay {*}$outside -max 750 [get_ports {seq_data[*]}]
set_output_delay {*}$outside -min -60 [get_ports {seq_data[*]}]
set_output_delay {*}$outside -max 180 [get_ports {seq_bytes[*]}]
set_output_delay {*}$outside -min -50 [get_ports {seq_bytes[*]}]
set_output_delay {*}$outside -max 750 [get_ports seq_last]
set_output_delay {*}$outside -min -70 [get_ports seq_last]
set_input_delay {*}$outside -max 320 [get_ports seq_credit]
set_input_delay {*}$outside -min 30 [get_ports seq_credit]

# Ring
# A hop runs from one lane's ring_out to the next lane's ring_in, so its 1,215 ps is split once:
# 400 ps to the driving lane's pin, 300 ps for the channel wire and the two lanes' clock
# difference, and 515 ps from the receiving lane's pin.
set_input_delay {*}$outside -max 700 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 815 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {ring_out[*]}]

# Reset
set_input_delay {*}$outside -max 750 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]

# Scan
# A lane's scan_in and scan_en come from the top's own scan ports, whose input delay is 600 ps,
# through the spine. The case analysis above holds scan_en, and its tree in the spine is built for
# slew and load alone because it switches only at the shift clock, so its maximum here is the
# spine's delay read from flat timing.
set_input_delay {*}$outside -max 1150 [get_ports scan_en]
set_input_delay {*}$outside -min 30 [get_ports scan_en]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -70 [get_ports {scan_out[*]}]
