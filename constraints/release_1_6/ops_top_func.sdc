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

# The staging SRAM views are typical only, so their arcs carry a 10% derate. The lanes have
# views at every corner and keep the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# PORT ELECTRICAL
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# PORT BUDGETS
# Every budget counts from the mean clock arrival at the top's registers, so insertion delay cancels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress stream
set_input_delay {*}$outside -max 600 [get_ports {in_valid in_type in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type in_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress stream
set_output_delay {*}$outside -max 550 [get_ports {out_valid out_data[*] out_last out_bytes[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*] out_last out_bytes[*]}]
set_input_delay {*}$outside -max 600 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asserted asynchronously and released through the two-flop synchronizer, so it has
# no port budget. Its paths end at the synchronizer's clear pins and are bounded to 650 ps,
# which with the board's 600 ps brings the assertion to both flops within one cycle. Its hold
# check is dropped because release is resynchronized. The timer does not follow the clear on to
# the synchronizer's output, so the fall that reaches the reset stage, the lanes' resets and the
# port and link handshake registers is untimed. Each of them sees it at the first edge or, when
# rst_n falls within a few tens of ps of that edge, at the next.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 650
set_false_path -hold -from [get_ports rst_n]
