# Test pins in shift

# Hold the test mode
# The tester holds test_mode high through shift and capture, which selects
# the reset bypass and keeps the resets out of the scan paths. scan_en is not
# held: the tester changes it between shift and capture, so it is timed as a
# south-edge input to every scan enable and clock-gate test enable.
set_case_analysis 1 [get_ports test_mode]
