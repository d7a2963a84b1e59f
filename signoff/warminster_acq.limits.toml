# WARMINSTER-ACQ limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the planned size: twice the 105,000-cell estimate
cells = 210000

[limits]
# 2% per rail at 1.25 times the heavier of a full-lane pass and the
# collective sweep. Static drop is linear in current, so the bar at the
# workload's own power is 2% / 1.25.
ir_drop_pct = 1.6

[routing]
# TopMetal2 belongs to the chip
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock, 143.22 MHz, 35 times the sample rate
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.9823
uncertainty_ns = [0.05, 0.23]

# Scan shift and scan capture, 25 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# MCU clock, 32 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# West: front-end sample port, 4.96 ns in and out, since the front end's
# late launch is a delay, not a share of the period (71% of 6.9823 ns)
[[timing.port]]
name = "fe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.96]
output_ns = [0.0, 4.96]
driver = "sg13g2_buf_2"
load_ff = 20

# East: APB and interrupt, 45% of the pclk period
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func", "mbist", "shift", "capture"]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20

# South: scan and test pins, 40% of the period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: one full-lane pass over the 8 ms burst
[[goal]]
figure = "bench_pass_cycles"
max = 40000

# Outline of the derivative: 3:2, from 70% starting utilization of the
# scan-inserted cells, the spare cells and 14 macros (about 6.08 mm2)
[[goal]]
figure = "die_area_um2"
max = 6115000
