# Written constraints that lean on another file and one corner

source tests/cases/views_sdc_bad/budgets.tcl
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {din rst_n}]
set_input_delay $budget -clock [get_clocks {clk}] -max -add_delay [get_ports {din rst_n}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {dout}]
set_output_delay $budget -clock [get_clocks {clk}] -max -add_delay [get_ports {dout}]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_2 -pin {X} [get_ports {din}]
