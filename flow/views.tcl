# Hand-off views

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Load one corner
# Each view is written in a session of its own. With several corners loaded,
# the fast view would take the slow corner's clock-to-output and hide hold
# misses where the block is used.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the final wires as sign-off does
set ::layer_rc_corners [list $corner]
source [file join [file dirname $::env(DESIGN_CONFIG)] layer_rc.tcl]
set_cut_resistances
set nominal $::env(OBJECTS_DIR)/6_views.spef
set spef $::env(OBJECTS_DIR)/6_views_${corner}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal
puts [exec python3 [file join [file dirname $::env(DESIGN_CONFIG)] scale_spef.py] $nominal $spef \
  --factor [dict get $::layer_rc_factors $corner]]
read_spef $spef

# Read the functional clocks and exceptions
# Port budgets, drivers, loads and derates are left to the design that uses
# the block, so the arcs hold only the block's own delays.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the timing view, and the abstract once
write_timing_model -library_name warminster_acq_${corner} -cell_name warminster_acq \
  -corner $corner $views/warminster_acq_${corner}.lib
set written [list $views/warminster_acq_${corner}.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/warminster_acq.lef
  lappend written $views/warminster_acq.lef
}

# Take out the writer's stamp line
# views/README.rst says how the views are made, and the stamp would tie the
# committed views to one build of the writer.
foreach path $written {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set stream [open $path w]
  puts -nonewline $stream [join [lsearch -all -inline -not -regexp $lines {generated-by}] "\n"]
  close $stream
}
puts "views: $corner written to $views"
