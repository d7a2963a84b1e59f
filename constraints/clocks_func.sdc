# Core and bus clocks

create_clock -name clk -period 6.9823 [get_ports clk]
create_clock -name pclk -period 31.25 [get_ports pclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
