# Clock domain crossings

set bound [get_property [get_clocks clk] period]

# Core and bus clocks
# clk and pclk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that a synchronized handshake loads while its
# data are held, so each gets one core period and no hold check. In shift
# mode the bound also covers scan_en, which is timed against clk, into the
# scan enables of the 81 flops of the bus-clock chain and the test enables of
# its two clock gates. The tester changes scan_en only between shift and
# capture, several periods away from any pclk edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $bound
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset inputs
# rst_n and presetn are asynchronous and enter reset synchronizers, or pass
# the bypass straight to the reset tree in test mode. They get one core period
# and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $bound
set_false_path -hold -from [get_ports {rst_n presetn}]
