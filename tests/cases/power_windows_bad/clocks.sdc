# Power windows bad case
create_clock -name clk -period 8.0 [get_ports clk]
set_load 0.020 [all_outputs]
