# Constraints of the late-clock design

create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_input_delay 0 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
