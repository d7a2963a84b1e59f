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
# The corner's SPEF is written to the views, so the timing view and the
# parasitics handed off are the same.
set ::layer_rc_corners [list $corner]
source [file join [file dirname $::env(DESIGN_CONFIG)] layer_rc.tcl]
set_cut_resistances
set nominal $::env(OBJECTS_DIR)/6_views.spef
set spef $views/warminster_acq_${corner}.spef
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

# Collect the clock arrival at every register
set clock_of [dict create]
set arrivals [dict create]
set clock_ports {}
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend clock_ports [get_full_name $source]
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    dict set clock_of [get_full_name $pin] $clock
    dict lappend arrivals $clock $time
  }
}

# Write the clock insertion of each clock and port
# A port's registers are those that launch an output or capture an input.
# The clock ports are left out, and so are ports that reach no register,
# such as the test pins under case analysis.
set path $views/warminster_acq_${corner}_insertion.txt
set stream [open $path w]
puts $stream "# Clock insertion at the $corner corner, written by make views from the final layout"
puts $stream "# ns from an ideal edge at the clock pin to the register clock pins"
puts $stream [format "%-16s %9s %8s %8s %8s" clock registers min mean max]
dict for {clock times} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $stream [format "%-16s %9d %8.3f %8.3f %8.3f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
puts $stream ""
puts $stream [format "%-16s %-9s %-6s %9s %8s %8s" port direction clock registers min max]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  if {$port in $clock_ports} {
    continue
  } elseif {$direction eq "output"} {
    set pins [get_fanin -to [get_ports $port] -startpoints_only -flat]
  } elseif {$direction eq "input"} {
    set pins [get_fanout -from [get_ports $port] -endpoints_only -flat]
  } else {
    continue
  }
  set times [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"] {
      set name [get_full_name $clock_pin]
      if {[dict exists $clock_of $name]} {
        dict lappend times [dict get $clock_of $name] [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  dict for {clock values} $times {
    puts $stream [format "%-16s %-9s %-6s %9d %8.3f %8.3f" $port $direction $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $stream
lappend written $path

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
