# Failing paths by endpoint

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set limit $::env(TIMING_SLACK_LIMIT)
set output $::env(TIMING_PATHS)

# Load one corner with the routed wires
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the late clock arrival at a cell's clock pin
# A memory's is A_CLK. A port has none.
proc clock_arrival {cell} {
  if {$cell eq ""} {
    return ""
  }
  set clock_pins [get_pins -quiet [get_full_name $cell]/A_CLK]
  if {[llength $clock_pins] == 0} {
    set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  }
  if {[llength $clock_pins] != 1} {
    return ""
  }
  return [format %.3f [get_property $clock_pins arrival_max_rise]]
}

# Write one line for the worst path to each endpoint under the limit
# The depth counts the cells between the launching pin and the endpoint,
# and the clock columns give the launch and capture clock arrivals at the
# two registers, so that skew and logic can be told apart.
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set stream [open $output w]
puts $stream [join {endpoint startpoint slack arrival required depth launch_clock capture_clock} "\t"]
foreach path $paths {
  set points [get_property $path points]
  set depth 0
  set last_cell ""
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne $last_cell} {
      set last_cell [get_full_name $cell]
      incr depth
    }
  }
  set start_cell [get_cells -of_objects [get_property [lindex $points 0] pin]]
  set end_pin [get_property $path endpoint]
  set end_cell [get_cells -of_objects $end_pin]
  set launch [clock_arrival $start_cell]
  set capture [clock_arrival $end_cell]
  puts $stream [join [list [get_full_name $end_pin] [get_full_name [get_property $path startpoint]] \
    [format %.3f [get_property $path slack]] [format %.3f [get_property $path arrival]] \
    [format %.3f [get_property $path required]] [expr {max($depth - 2, 0)}] $launch $capture] "\t"]
}
close $stream
puts "timing_paths: $mode $corner: [llength $paths] endpoints under $limit ns in $output"
