# Placed timing by mode

set mode $::env(TIMING_MODE)

# Load the slow corner
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the mode's constraints
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set ::layer_rc_corners slow
source [file dirname $::env(DESIGN_CONFIG)]/layer_rc.tcl
estimate_parasitics -placement

# Report the slack
set report $::env(REPORTS_DIR)/3_timing_$mode.txt
set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
set summary "$mode slow: setup WNS $wns ns, TNS $tns ns"
puts "place_timing: $summary"
report_checks -path_delay max -group_path_count 30 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
set stream [open $report a]
puts $stream "\n$summary"
close $stream
