create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 445 [get_ports d*]
set_input_delay {*}$core -min 0 [get_ports d*]
set_output_delay {*}$core -max 445 [get_ports q*]
set_output_delay {*}$core -min 0 [get_ports q*]
