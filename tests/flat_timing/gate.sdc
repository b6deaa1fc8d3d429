# The period leaves the flop-to-flop path about 140 ps of setup slack, while the six buffers
# ahead of the gate's enable miss its setup by about 75 ps at SS.
create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock clk 50 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
