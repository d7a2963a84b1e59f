# WARMINSTER-ACQ sign-off settings shared by the block and its ECO trials

# Modes
# The BIST ports of the macros are checked against A_BIST_CLK, which is clk as
# for the functional ports, and A_BIST_EN has no timing arc. Both port sets are
# therefore timed in every mode, so BIST mode needs no case analysis of its own
# and takes the functional constraints.
[[mode]]
name = "func"
sdc = [
  "constraints/clocks_func.sdc",
  "constraints/test_off.sdc",
  "constraints/environment.sdc",
  "constraints/west.sdc",
  "constraints/east.sdc",
  "constraints/south.sdc",
  "constraints/crossings.sdc",
  "constraints/capture_memory.sdc",
]

[[mode]]
name = "shift"
sdc = [
  "constraints/clocks_shift.sdc",
  "constraints/test_shift.sdc",
  "constraints/environment.sdc",
  "constraints/west.sdc",
  "constraints/east.sdc",
  "constraints/south.sdc",
  "constraints/crossings.sdc",
]

[[mode]]
name = "mbist"
sdc = [
  "constraints/clocks_func.sdc",
  "constraints/test_off.sdc",
  "constraints/environment.sdc",
  "constraints/west.sdc",
  "constraints/east.sdc",
  "constraints/south.sdc",
  "constraints/crossings.sdc",
  "constraints/capture_memory.sdc",
]

# Capture takes the shift clocks with scan_en held low. The capture memory's
# multicycle stays out, since no macro is accessed under test_mode and its
# reads then meet one 40 ns period.
[[mode]]
name = "capture"
sdc = [
  "constraints/clocks_shift.sdc",
  "constraints/test_capture.sdc",
  "constraints/environment.sdc",
  "constraints/west.sdc",
  "constraints/east.sdc",
  "constraints/south.sdc",
  "constraints/crossings.sdc",
]

# Pins that the specification's budgets leave out
# The clock and reset pins get the same driver as the other pins. Shift and
# capture keep the front-end budget of functional use, so every pin is timed
# there too.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "fe_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.96]
output_ns = [0.0, 4.96]
driver = "sg13g2_buf_2"
load_ff = 20

# Memories
# The testbench's models wrap the kit's behavioural core with the checks of
# the access rules at the macro pins and with the faults of the bist_fail
# run, so that both act on the RTL and on every netlist.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/acq_tb_sram_models.sv", "tb/acq_tb_sram_check.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/acq_tb_sram_models.sv", "tb/acq_tb_sram_check.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/acq_tb_sram_models.sv", "tb/acq_tb_sram_check.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "Asynchronous core reset from outside, sampled by the three-stage synchronizer u_clk_reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "mbist"]
reason = "Asynchronous bus reset from outside, sampled by u_pclk_reset in pclk and by u_apb.u_bridge_reset in clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "With test_mode high both resets bypass their synchronizers and drive the reset trees directly, and the tester holds them released during shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "With test_mode high both resets bypass their synchronizers and drive the reset trees directly. A reset capture pulses one of them low for 40 ns with both clocks stopped, at least one 40 ns period from any clock edge, and the other captures hold both released"

# Bus to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "Request of the four-phase handshake, synchronized into clk by u_apb.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_addr", "u_apb.hold_wdata"]
reason = "Transfer held in pclk while the request is high, loaded into clk only after the synchronized request"

# Core to bus
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
reason = "Acknowledge of the four-phase handshake, synchronized into pclk by u_apb.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_rdata", "u_apb.answer_err"]
reason = "Answer held in clk while the acknowledge is high, loaded into pclk only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_pending"]
reason = "Interrupt level, synchronized into pclk by u_apb.u_irq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.s2"]
reason = "Core reset state, synchronized into pclk by u_apb.u_reset_flag_sync so that bus transfers fail while the core is in reset"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the plain flops and the chains are stitched in layout, so the scan inputs and outputs have no function in the RTL"

# Structure
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "The bridge takes a transfer in its setup phase and ends it with apb_pready, so apb_penable carries nothing it needs; every register is a 32-bit word, so the byte offset apb_paddr[1:0] is not decoded"

# Power and IR drop
# The window is the detector sweep, in which the twelve grid macros read in
# every cycle, so it draws more than a full-lane pass. Each supply enters on
# its five TopMetal1 pins, at 1/6, 1/2 and 5/6 of the width on the north edge
# and at 1/4 and 3/4 on the south edge. The points are the pin centres of
# the current layout's DEF and move with the die and the strap width.
[power]
workload = "test=workload"
from_ns = "sweep_start_ns"
to_ns = "sweep_end_ns"
mode = "func"
sources.VDD = [
  ["TopMetal1", 496.25, 2002.18],
  ["TopMetal1", 1499.75, 2002.18],
  ["TopMetal1", 2503.25, 2002.18],
  ["TopMetal1", 747.125, 5.0],
  ["TopMetal1", 2252.375, 5.0],
]
sources.VSS = [
  ["TopMetal1", 507.25, 2002.18],
  ["TopMetal1", 1510.75, 2002.18],
  ["TopMetal1", 2514.25, 2002.18],
  ["TopMetal1", 758.125, 5.0],
  ["TopMetal1", 2263.375, 5.0],
]
