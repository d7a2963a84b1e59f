###############################################################################
# Created by write_sdc
###############################################################################
current_design warminster_acq
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 6.9823 [get_ports {clk}]
set_clock_uncertainty -setup 0.2300 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name pclk -period 31.2500 [get_ports {pclk}]
set_clock_uncertainty -setup 0.2300 pclk
set_clock_uncertainty -hold 0.0500 pclk
set_propagated_clock [get_clocks {pclk}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_paddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_penable}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_penable}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_psel}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_psel}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_i[0]}]
set_input_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_i[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_i[1]}]
set_input_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_i[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_q[0]}]
set_input_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_q[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_q[1]}]
set_input_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_q[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_valid}]
set_input_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_start}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_start}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 12.5000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_prdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pready}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pready}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {apb_pslverr}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[0]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[1]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[2]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[3]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[4]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[5]}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_agc_gain[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_capture_en}]
set_output_delay 4.9600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {fe_capture_en}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {irq}]
set_output_delay 14.0625 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_done}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_done}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_fail}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {mbist_fail}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {pclk}] -min -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 12.5000 -clock [get_clocks {pclk}] -max -add_delay -reference_pin [get_pins {u_apb.apb_prdata[3]$_DFF_PP0_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 2.79292 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_lane[0].u_lane.gen_group[0].array_taps[3]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_multicycle_path -hold\
    -from [get_cells {u_cap_mem.u_macro}]\
    -to [list [get_cells {u_cap_mem.rdata[0]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[10]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[11]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[12]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[13]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[14]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[15]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[16]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[17]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[18]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[19]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[1]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[20]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[21]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[22]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[23]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[24]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[25]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[26]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[27]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[28]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[29]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[2]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[30]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[31]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[32]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[33]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[34]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[35]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[36]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[37]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[38]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[39]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[3]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[40]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[41]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[42]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[43]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[44]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[45]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[46]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[47]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[48]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[49]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[4]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[50]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[51]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[52]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[53]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[54]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[55]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[56]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[57]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[58]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[59]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[5]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[60]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[61]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[62]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[63]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[6]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[7]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[8]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[9]$_DFF_PP0_}]] 1
set_multicycle_path -setup\
    -from [get_cells {u_cap_mem.u_macro}]\
    -to [list [get_cells {u_cap_mem.rdata[0]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[10]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[11]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[12]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[13]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[14]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[15]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[16]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[17]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[18]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[19]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[1]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[20]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[21]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[22]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[23]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[24]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[25]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[26]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[27]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[28]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[29]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[2]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[30]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[31]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[32]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[33]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[34]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[35]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[36]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[37]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[38]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[39]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[3]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[40]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[41]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[42]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[43]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[44]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[45]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[46]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[47]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[48]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[49]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[4]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[50]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[51]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[52]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[53]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[54]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[55]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[56]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[57]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[58]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[59]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[5]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[60]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[61]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[62]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[63]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[6]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[7]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[8]$_DFF_PP0_}]\
           [get_cells {u_cap_mem.rdata[9]$_DFF_PP0_}]] 2
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {pclk}] 6.9823
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pclk}]\
    -to [get_clocks {clk}] 6.9823
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]] 6.9823
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [get_clocks {pclk}]
set_false_path -hold\
    -from [get_clocks {pclk}]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {presetn}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {apb_pready}]
set_load -pin_load 0.0200 [get_ports {apb_pslverr}]
set_load -pin_load 0.0200 [get_ports {fe_capture_en}]
set_load -pin_load 0.0200 [get_ports {irq}]
set_load -pin_load 0.0200 [get_ports {mbist_done}]
set_load -pin_load 0.0200 [get_ports {mbist_fail}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[31]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[30]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[29]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[28]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[27]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[26]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[25]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[24]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[23]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[22]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[21]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[20]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[19]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[18]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[17]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[16]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[15]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[14]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[13]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[12]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[11]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[10]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[9]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[8]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[7]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[6]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[5]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[4]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[3]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[2]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[1]}]
set_load -pin_load 0.0200 [get_ports {apb_prdata[0]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[5]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[4]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[3]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[2]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[1]}]
set_load -pin_load 0.0200 [get_ports {fe_agc_gain[0]}]
set_load -pin_load 0.0200 [get_ports {scan_out[15]}]
set_load -pin_load 0.0200 [get_ports {scan_out[14]}]
set_load -pin_load 0.0200 [get_ports {scan_out[13]}]
set_load -pin_load 0.0200 [get_ports {scan_out[12]}]
set_load -pin_load 0.0200 [get_ports {scan_out[11]}]
set_load -pin_load 0.0200 [get_ports {scan_out[10]}]
set_load -pin_load 0.0200 [get_ports {scan_out[9]}]
set_load -pin_load 0.0200 [get_ports {scan_out[8]}]
set_load -pin_load 0.0200 [get_ports {scan_out[7]}]
set_load -pin_load 0.0200 [get_ports {scan_out[6]}]
set_load -pin_load 0.0200 [get_ports {scan_out[5]}]
set_load -pin_load 0.0200 [get_ports {scan_out[4]}]
set_load -pin_load 0.0200 [get_ports {scan_out[3]}]
set_load -pin_load 0.0200 [get_ports {scan_out[2]}]
set_load -pin_load 0.0200 [get_ports {scan_out[1]}]
set_load -pin_load 0.0200 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_penable}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_psel}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwrite}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mbist_start}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {presetn}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_paddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {apb_pwdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_i[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_i[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_q[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {fe_q[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################

