# Power of every instance in one window

# Design
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
foreach file $::env(POWER_SDC) {
  source $file
}
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# Write one line an instance
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set line "power_breakdown: design"
foreach group {total sequential combinational clock macro pad} {
  append line " $group [lindex $groups 3]"
  set groups [lrange $groups 4 end]
}
puts $line

set out [open $::env(POWER_TABLE) w]
set count 0
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $out "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage\t$total"
  incr count
}
close $out
puts "power_breakdown: wrote $count instances"
