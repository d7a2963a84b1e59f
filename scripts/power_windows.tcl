# Power of the workload windows

# Design
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach library [get_libs *] {
  set conditions [$library default_operating_conditions]
  if {$conditions eq "NULL"} {
    puts "power_windows: library [get_name $library] unknown"
    continue
  }
  puts "power_windows: library [get_name $library] [$conditions voltage] [$conditions temperature]"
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

# Report each window
# Every window's activity file annotates the same pins, so each read replaces
# the whole annotation of the window before.
foreach {name activity} $::env(POWER_WINDOWS) {
  puts "power_windows: reading $activity"
  read_saif -scope $::env(POWER_SCOPE) $activity
  report_activity_annotation
  set groups [sta::design_power [sta::cmd_scene]]
  set line "power_windows: window $name"
  foreach group {total sequential combinational clock macro pad} {
    append line " $group [lindex $groups 3]"
    set groups [lrange $groups 4 end]
  }
  puts $line
}
