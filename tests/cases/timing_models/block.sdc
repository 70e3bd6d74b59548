# Constraints of the timing model self-test, in the block's style: derates, uncertainty and port
# budgets that hang on a register's clock pin (ps, fF)
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk -reference_pin [get_pins r1/CLK] -max 100 [get_ports {a b}]
set_input_delay -clock clk -reference_pin [get_pins r1/CLK] -min 0 [get_ports {a b}]
set_output_delay -clock clk -reference_pin [get_pins r2/CLK] -max 100 [get_ports {y z}]
set_output_delay -clock clk -reference_pin [get_pins r2/CLK] -min 0 [get_ports {y z}]
set_load 10 [all_outputs]
