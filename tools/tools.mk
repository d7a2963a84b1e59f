# Tool commands

# Synthesis
SYNTH_EXE = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout
# The stock flow runs on this tool by its OPENROAD_EXE variable. Its database
# is read by no other tool, so layouts leave it as DEF.
OPENROAD_EXE = /usr/local/bin/laypnr

# Pictures
VIEWER_EXE = openroad

# Simulation
SIM_EXE = poppy
SIM_CMD = $(SIM_EXE) sim
