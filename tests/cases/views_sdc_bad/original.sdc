# Clock and pins

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk -max 4.0 [get_ports {din rst_n}]
set_input_delay -clock clk -min 0.0 [get_ports {din rst_n}]
set_output_delay -clock clk -max 4.0 [get_ports dout]
set_output_delay -clock clk -min 0.0 [get_ports dout]
