# Test pins in capture

# Hold the test mode and the scan enable
# The tester keeps test_mode high and scan_en low from the end of a shift to
# the start of the next, so every flop takes its data input and every clock
# gate passes the pulse only where its functional enable is 1. The reset
# bypass stays selected, and the memory enables stay low, so no macro is
# accessed. scan_en changes only between the last shift edge and the pulse,
# which shift mode times.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
