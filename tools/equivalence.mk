# Equivalence check

# Netlist and work folders
# EQ_NETLIST names the last netlist of the flow, such as the stitched netlist
# from layout. The stages of synthesis guide the check for either one.
EQ_DEFAULT_NETLIST := build/synth/warminster_acq.v
EQ_NETLIST ?= $(EQ_DEFAULT_NETLIST)
EQ_STAGES ?= build/synth/stages
EQ_DIR ?= build/eqcheck
EQ_BAD_DIR ?= build/eqcheck-bad
EQ_THREADS ?= 8
EQ_BUDGET ?= 1200
EQ_RTL ?= rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQ_OPTIONS = --stages $(EQ_STAGES) --threads $(EQ_THREADS) --budget $(EQ_BUDGET)

# Netlist against netlist
# The redundant-fault proof compares a copy of a netlist with the netlist
# itself, registers paired by name, on two threads a proof.
EQ_PAIR_BUDGET ?= 600
EQ_PAIR_CMD = tools/eqcheck/compare_netlists.sh --threads 2 --budget $(EQ_PAIR_BUDGET)

.PHONY: eqcheck eqcheck-bad equivalence equivalence-bad

# The project's own names of the two targets
equivalence: eqcheck
equivalence-bad: eqcheck-bad

# Synthesize first for the default netlist
ifeq ($(EQ_NETLIST),$(EQ_DEFAULT_NETLIST))
eqcheck eqcheck-bad: synth
endif

# Prove the netlist equal to the RTL
eqcheck:
	tools/eqcheck/run.sh $(EQ_OPTIONS) $(EQ_NETLIST) $(EQ_DIR) $(EQ_RTL)

# Expect a difference on a broken copy
eqcheck-bad:
	tools/eqcheck/check_bad.sh $(EQ_OPTIONS) $(EQ_NETLIST) $(EQ_BAD_DIR) $(EQ_RTL)
