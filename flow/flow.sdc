# Layout constraints

# Read the functional clocks and interfaces
# No case analysis holds the test pins, so the layout times both the data and
# the scan input of every flop, and hold repair reaches the shift paths.
foreach part {clocks_func environment west east south crossings} {
  source constraints/$part.sdc
}

# Leave the test pins untimed
# Every sign-off mode holds test_mode and scan_en by case analysis, so no
# path from them is ever timed there. The flow cuts them too, so that repair
# spends nothing on the reset bypass and the 26,000 scan enables. Their
# trees are still built for slew, capacitance and fanout.
set_false_path -from [get_ports {test_mode scan_en}]
