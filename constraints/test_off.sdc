# Test pins off

# Scan and the reset bypass are idle in functional use and during memory
# BIST, so their muxes are fixed to the functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
