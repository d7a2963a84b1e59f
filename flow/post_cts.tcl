# Timing repair after the tree

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow's SDC_FILE is gone by this
# stage, so the file is found beside this script.
set ::clock_tree_built 1
source [file join [file dirname [info script]] flow.sdc]
set_propagated_clock [all_clocks]

# Balance the memory clocks ahead of their read registers
estimate_parasitics -placement
source [file join [file dirname [info script]] memory_clock.tcl]
tap_memory_clocks
balance_memory_clocks
report_memory_clocks $::env(REPORTS_DIR)/4_memory_clock.txt
report_memory_access $::env(REPORTS_DIR)/4_memory_access.txt

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Report the slack after repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2
