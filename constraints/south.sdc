# Test and BIST interface

source /opt/signoff/sdc.tcl

# Core clock pins
# Chains 0 to 14 shift on clk, and the BIST and test pins belong to the core.
set inputs {test_mode scan_en mbist_start}
set outputs {mbist_done mbist_fail}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend inputs "scan_in\[$chain\]"
  lappend outputs "scan_out\[$chain\]"
}
set outside [at_mean_arrival clk]
set budget [expr {0.40 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $budget [get_ports $inputs]
set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
set_output_delay {*}$outside -max $budget [get_ports $outputs]
set_output_delay {*}$outside -min 0.0 [get_ports $outputs]

# Bus clock chain
set outside [at_mean_arrival pclk]
set budget [expr {0.40 * [get_property [get_clocks pclk] period]}]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[15]}]
