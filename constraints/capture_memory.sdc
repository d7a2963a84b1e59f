# Capture memory reads

# Give the capture reads two periods
# The 2048x64 macro's clock-to-output at the slow corner (8.9 to 9.3 ns)
# outlasts one period. The macro takes at most one access in any two
# consecutive cycles, and the read register beside its pins loads only at the
# second edge after the read, so its setup is checked there and its hold
# against the launching edge. The testbench's model of the macro shows a false
# word until the edge after each read and fails on an access in that cycle,
# and the wrapper asserts the same rule.
set capture_memory [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist" *]
set capture_reads [get_cells -hierarchical {*cap_mem?rdata*}]
set_multicycle_path -setup 2 -from $capture_memory -to $capture_reads
set_multicycle_path -hold 1 -from $capture_memory -to $capture_reads
