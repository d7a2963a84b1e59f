# APB interface

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pclk]
set budget [expr {0.45 * [get_property [get_clocks pclk] period]}]

# Bus inputs
set requests [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -max $budget $requests
set_input_delay {*}$outside -min 0.0 $requests

# Bus outputs and interrupt
set responses [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$outside -max $budget $responses
set_output_delay {*}$outside -min 0.0 $responses
