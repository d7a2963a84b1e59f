# Clock arrival on the leaves that an ECO joins

set corner $::env(TIMING_CORNER)
set leaves $::env(ECO_CLOCK_NETS)

# Load one corner with the routed wires
# The parasitics are those that the routed timing extracted for the corner.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_DB)
read_spef $::env(OBJECTS_DIR)/5_route_timing_${corner}.spef
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Add the leaves of the interrupt registers
foreach pin [get_pins -hierarchical u_regs.irq_*/CLK] {
  set leaf [get_full_name [get_nets -of_objects $pin]]
  if {$leaf ni $leaves} {
    lappend leaves $leaf
  }
}

# List the arrival at every register on each leaf
set stream [open $::env(REPORTS_DIR)/metal_clock_${corner}.txt w]
puts $stream "corner $corner"
foreach leaf $leaves {
  foreach pin [get_pins -of_objects [get_nets $leaf] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    puts $stream [format "%s %s %.4f" $leaf [get_full_name $pin] $arrival]
  }
}
close $stream
