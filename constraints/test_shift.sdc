# Test pins in shift

# The tester holds test_mode and scan_en high for the whole shift, which
# selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
