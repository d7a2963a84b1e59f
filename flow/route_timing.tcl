# Routed timing by mode and corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set run ${mode}_$corner
if {[info exists ::env(TIMING_RUN)]} {
  set run $::env(TIMING_RUN)_$run
}
if {$corner ni $::env(CORNERS)} {
  error "route_timing: corner $corner is not one of the flow's corners ($::env(CORNERS))"
}

# Load one corner
# Each corner is timed in a session of its own, as at sign-off. With both
# loaded, the constraints would take the port budgets' reference pin from
# the clock arrivals of both corners at once.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)

# Extract the routed wires
# The rules file holds a single nominal model. As at sign-off, the cuts take
# the technology LEF's resistance and the corner's factor scales the
# capacitance, the same as for the estimates in layer_rc.tcl.
set ::layer_rc_corners [list $corner]
source [file dirname $::env(DESIGN_CONFIG)]/layer_rc.tcl
set_cut_resistances
set factor [dict get $::layer_rc_factors $corner]
set nominal $::env(OBJECTS_DIR)/5_route_timing.spef
set spef $::env(OBJECTS_DIR)/5_route_timing_${corner}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
puts [exec python3 [file join [file dirname $::env(DESIGN_CONFIG)] scale_spef.py] $nominal $spef --factor $factor]
read_spef $spef

# Read the mode's constraints against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure only when ::clock_tree_built is set. The wires are
# read first, so that the arrivals are the extracted ones.
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Summarize setup and hold
set report $::env(REPORTS_DIR)/5_timing_${run}.txt
set stream [open $report w]
puts $stream "mode $mode corner $corner"
puts $stream "parasitics [file tail $::env(RCX_RULES)] extracted from $::env(TIMING_DB), capacitance scaled by $factor"
close $stream
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set stream [open $report a]
puts $stream "violating endpoints max $setup_count"
puts $stream "violating endpoints min $hold_count"
puts $stream "max slew violations [sta::max_slew_violation_count]"
puts $stream "max capacitance violations [sta::max_capacitance_violation_count]"
puts $stream "max fanout violations [sta::max_fanout_violation_count]"
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# List the worst paths of each path group
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report

# Report the memory clock leads
source [file join [file dirname $::env(DESIGN_CONFIG)] memory_clock.tcl]
report_memory_clocks $::env(REPORTS_DIR)/5_memory_clock_${run}.txt
report_memory_access $::env(REPORTS_DIR)/5_memory_access_${run}.txt

# Show the result in the log
set setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]
set hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]
puts "route_timing: [string map {_ { }} $run]: setup WNS $setup_wns ns ($setup_count failing),\
  hold WNS $hold_wns ns ($hold_count failing)"
