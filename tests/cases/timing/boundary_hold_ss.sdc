create_clock -name clk -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 440 [get_ports in_data]
set_input_delay {*}$core -min 50 [get_ports in_data]
set_output_delay {*}$core -max 490 [get_ports eg_data[*]]
set_output_delay {*}$core -min 0 [get_ports eg_data[*]]
