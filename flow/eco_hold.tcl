# Hold ECO on the routed design

set flow_dir [file dirname $::env(DESIGN_CONFIG)]
set margin $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_FLOOR)
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Load both corners on the routed and filled design
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# Extract the routed wires for each corner
# As in the routed timing, the cuts take the technology LEF's resistance and
# each corner's factor scales the capacitance.
set ::layer_rc_corners {slow fast}
source $flow_dir/layer_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OBJECTS_DIR)/5_eco_nominal.spef
write_spef $nominal
foreach corner {slow fast} {
  set spef $::env(OBJECTS_DIR)/5_eco_${corner}.spef
  puts [exec python3 $flow_dir/scale_spef.py $nominal $spef --factor [dict get $::layer_rc_factors $corner]]
  read_spef -corner $corner $spef
}

# Read the layout constraints against the built tree
set ::clock_tree_built 1
source $flow_dir/flow.sdc
set_propagated_clock [all_clocks]
source $flow_dir/memory_clock.tcl

# Open an incremental route
source $flow_dir/fastroute.tcl
remove_fillers
global_route -start_incremental

# Repair slew and capacitance on the routed wires
# Repair before routing works on global-route wires. In L16 a 660 um net from
# a NOR3 to a clock gate's enable came out routed at 2.82 ns of slew against
# the slow corner's limit of 2.51 ns. Cells that this adds or resizes are
# legalized and their nets routed again with the delay cells.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set violations_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
repair_design -slew_margin 10 -cap_margin 10
set violations_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
puts [format "eco_hold: slew, capacitance and fanout violations %s before repair, %s after" \
  [join $violations_before /] [join $violations_after /]]

# Repair setup below the margin on the routed wires
# In L19 a NAND4 in the register read mux drove 90 fF of routed wire at
# 1.6 ns of slew and left 0.223 ns, below the 0.30 ns that the block keeps.
set setup_margin $::env(ECO_SETUP_MARGIN)
set setup_before [worst_slack -max]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
set setup_after [worst_slack -max]
puts [format "eco_hold: setup WNS %.3f ns before repair, %.3f ns after, margin %.3f ns" \
  $setup_before $setup_after $setup_margin]

# Collect the cells that repair added, resized or moved
set repaired {}
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]
      || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend repaired $name
    dict set changed $name 1
  }
}
puts [format "eco_hold: %d cells added, resized or moved by repair" [llength $repaired]]

# List the inputs short of the hold margin
# Memory data, address and enable pins are taken, and then the data and scan
# pins of the registers. Clock pins and pins that are tied off are left alone.
proc ::hold_slack {pin} {
  return [get_property $pin slack_min]
}
proc ::setup_slack {pin} {
  return [get_property $pin slack_max]
}
proc ::driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==output"]] > 0}]
}
set short {}
foreach macro [::memories] {
  foreach pin [get_pins $macro/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock] || ![::driven $pin]} {
      continue
    }
    set slack [::hold_slack $pin]
    if {$slack < $margin} {
      lappend short [list [get_full_name $pin] $slack [::setup_slack $pin]]
    }
  }
}
set memory_count [llength $short]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin is_clock] || ![::driven $pin]
      || [get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  set slack [::hold_slack $pin]
  if {$slack < $margin} {
    lappend short [list [get_full_name $pin] $slack [::setup_slack $pin]]
  }
}
puts [format "eco_hold: %d memory inputs and %d register inputs below %.3f ns of hold" \
  $memory_count [expr {[llength $short] - $memory_count}] $margin]
set short [lsort -real -index 1 $short]

# Put a delay cell in front of each short pin
# Each pin gets the smallest delay cell that brings its hold slack to the
# margin without taking its setup slack below the floor, placed beside a
# memory's pin outside its keep-out or on a register.
set report_path $::env(REPORTS_DIR)/5_eco_hold.txt
set report [open $report_path w]
puts $report [format "%-44s %9s %9s %-22s %9s %9s" pin hold_ns setup_ns cell hold_after setup_after]
set index 0
set touched {}
foreach entry $short {
  lassign $entry name hold setup
  set pin [get_pins $name]
  set owner [get_cells -of_objects $pin]
  set old_net [get_full_name [get_nets -of_objects $pin]]
  set base eco_hold_$index
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -buffer_name $base -net_name ${base}_net]
  if {[get_property $owner is_memory]} {
    ::place_beside_memory_pin [get_full_name $owner] $buffer [get_property $pin lib_pin_name]
  } else {
    set block [ord::get_db_block]
    lassign [[$block findInst [get_full_name $owner]] getLocation] x y
    [$block findInst [get_full_name $buffer]] setLocation $x $y
  }
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set hold_after [::hold_slack $pin]
    set setup_after [::setup_slack $pin]
    set chosen [list $cell $hold_after $setup_after]
    if {$hold_after >= $margin || $setup_after < $setup_floor} {
      break
    }
  }
  lassign $chosen cell hold_after setup_after
  if {$setup_after < $setup_floor} {
    set previous [lsearch $delay_cells $cell]
    if {$previous > 0} {
      set cell [lindex $delay_cells [expr {$previous - 1}]]
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set hold_after [::hold_slack $pin]
      set setup_after [::setup_slack $pin]
    }
  }
  puts $report [format "%-44s %9.3f %9.3f %-22s %9.3f %9.3f" $name $hold $setup $cell $hold_after $setup_after]
  lappend touched $old_net [get_full_name [get_nets -of_objects $pin]]
  incr index
}
puts $report [format "slew, capacitance and fanout violations %s before repair, %s after" \
  [join $violations_before /] [join $violations_after /]]
puts $report [format "setup WNS %.3f ns before repair, %.3f ns after, %d cells added, resized or moved" \
  $setup_before $setup_after [llength $repaired]]
close $report

# Legalize the new cells only
# Every cell that was there before the ECO and kept its size is locked, so
# that the routed wires of the rest still reach their pins.
foreach name $repaired {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && ![dict exists $changed $name]} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the touched nets again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 0

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts [format "eco_hold: %d delay cells inserted, listed in %s" $index $report_path]
