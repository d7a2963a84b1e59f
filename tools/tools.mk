# Tool commands

# Synthesis
SYNTH_EXE = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout
# The stock flow runs on this tool by its OPENROAD_EXE variable. Its database
# is read by no other tool, so layouts leave it as DEF.
OPENROAD_EXE = /usr/local/bin/laypnr

# Clock tree options of this tool
# Its tree builder takes an aim for the slew at the registers, which
# flow/config.mk adds to the stock arguments. The aim is the 83.6 ps that
# the builder itself reports for rows with room (LPN-0154). In the rows of
# release 2.0 its leaves reached 101 ps without it, and the tree of clk
# came out 0.07 to 0.25 ns later.
export CTS_TOOL_ARGS = -max_slew 0.0836

# Pictures
VIEWER_EXE = openroad

# Simulation
SIM_EXE = poppy
SIM_CMD = $(SIM_EXE) sim
