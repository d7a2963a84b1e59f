# Placement setup repair

# Report the paths before repair
# Paths that only repair closes here are the first to fail after the tree,
# so they are listed for the RTL.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -format end \
  > $::env(REPORTS_DIR)/3_before_repair.txt

# Repair setup before legalization
# Timing-driven global placement is off because of the scan stitch, so the
# placed netlist is repaired for setup once here, with ideal clocks.
repair_timing_helper -setup
