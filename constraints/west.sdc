# Front-end interface

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample inputs
set samples [get_ports {fe_valid fe_i* fe_q*}]
set_input_delay {*}$outside -max 4.96 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Gain and capture flag
set controls [get_ports {fe_agc_gain* fe_capture_en}]
set_output_delay {*}$outside -max 4.96 $controls
set_output_delay {*}$outside -min 0.0 $controls
