# Layout constraints

# Read the functional clocks and interfaces
# No case analysis holds the test pins, so the layout times both the data and
# the scan input of every flop, and hold repair reaches the shift paths.
foreach part {clocks_func environment west east south crossings capture_memory} {
  source constraints/$part.sdc
}

# Leave the test pins untimed
# Every sign-off mode holds test_mode by case analysis, so repair spends
# nothing on the reset bypass. scan_en is timed only in shift mode, at 25 MHz
# with a 16 ns budget, where a tree built for slew and fanout has over 20 ns
# to spare. Against the core clock the flow would chase it at 130 MHz and
# into the bus clock's crossing bound, so it is cut here, its tree is still
# built for slew, capacitance and fanout, and the routed timing of shift
# mode checks its delay and slew at both corners.
set_false_path -from [get_ports {test_mode scan_en}]
