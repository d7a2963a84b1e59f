# Constraint read-back session

# Load the netlist at one corner
foreach lib $::env(READBACK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
puts "readback: linked $::env(READBACK_TOP)"

# Read the constraints and keep the timer's messages
# The original constraints take their port budgets from the built tree.
set ::clock_tree_built 1
foreach sdc $::env(READBACK_SDC) {
  puts "readback: reading $sdc"
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      puts "readback: message $line"
    }
  }
  if {$failed} {
    puts "readback: error [lindex [split $message "\n"] 0]"
  }
}

# List the unconstrained endpoints
set endpoints {}
foreach check [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set endpoints [concat $endpoints [lrange $check 1 end]]
}
foreach endpoint [lsort $endpoints] {
  puts "readback: endpoint $endpoint"
}
puts "readback: unconstrained [llength $endpoints]"
