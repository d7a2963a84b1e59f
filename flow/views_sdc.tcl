# Hand-off constraints of one mode

set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set corners {slow typ fast}

# Load every corner with its parasitics
# The port budgets take as reference pin the register nearest the mean
# clock arrival at every corner loaded, so one file serves all three.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $views/warminster_acq_${corner}.spef
}

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
foreach sdc $::env(VIEW_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
set path $views/warminster_acq_${mode}.sdc
write_sdc $path.tmp

# Drop the writer's header lines and the driver's library
# The driver's library is that of the first corner loaded. Without it a
# timer takes the cell from the library of whatever corner it times.
set stream [open $path.tmp]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $path w]
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  puts $stream [regsub {^(set_driving_cell) -library \S+} $line {\1}]
}
close $stream
file delete $path.tmp
puts "views: $mode constraints written to $path"
