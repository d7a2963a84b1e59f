# Written constraints with a misnamed output

current_design acq_sdc_bad
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {din}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rst_n}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rst_n}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dout_q}]
set_output_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {dout_q}]
