# Synthesis of warminster_acq

# Read the arguments
set by_unit [expr {[lindex $argv 0] eq "-units"}]
if {$by_unit} { set argv [lrange $argv 1 end] }
set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/synth"}]
set sources [lrange $argv 1 end]
if {![llength $sources]} {
  set sources [list rtl/acq_pkg.sv]
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/acq_pkg.sv"} { lappend sources $file }
  }
}
file mkdir $out_dir
puts "synth: [llength $sources] sources into $out_dir"

set_thread_count 8

# Read the slow corner
# The standard cells come first, since the first library sets the units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the layers and abstracts
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef -library $kit/sg13g2_sram/lef/$memory.lef
}

# Bar cells that the netlist must not hold
# Delay cells are kept for hold repair in layout, and scan flops for scan
# insertion. Every clock gate is an instance of sg13g2_slgcp_1, which the
# library marks dont_use, so that cell is freed and the gate without a test
# enable is barred.
set_dont_use {
  sg13g2_sighold
  sg13g2_lgcp_1
  sg13g2_dlygate4sd*
  sg13g2_sdf*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_antennanp
  sg13g2_decap_*
  sg13g2_fill_*
}
unset_dont_use sg13g2_slgcp_1

# Keep registers as written
# Sign-off follows registers by name from the RTL, so constant, equal and
# complementary registers stay, and every register stores the RTL's value.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
read_rtl -top warminster_acq -ignore_assertions {*}$sources
if {$by_unit} {
  set_keep_hierarchy {
    acq_apb acq_regs acq_seq acq_capture acq_replay acq_codegen acq_lane
    acq_energy acq_gridupd acq_detector acq_mbist acq_sram_2048x64 acq_sram_512x64 acq_sram_512x32
  }
}
link_design
puts "synth: design linked"

# Read the functional constraints
foreach sdc {clocks_func test_off environment west east south crossings capture_memory} {
  read_sdc -read_dir /opt/signoff constraints/$sdc.sdc
}

# Build
if {$by_unit} {
  synthesize
  report_cell_usage > $out_dir/cells_by_unit.txt
  puts "synth: cells by unit written to $out_dir"
  exit
}
synthesize -stages $out_dir/stages
puts "synth: netlist built"

# Write the netlist and reports
write_netlist -flat $out_dir/warminster_acq.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 5 > $out_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/design_rules.txt

# Count cells, area and flops
# Macros are counted apart from the standard-cell area, and a flop is gated
# when a clock gate drives its clock.
foreach key {cells logic area flops gated macros} { set count($key) 0 }
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $memories} {
    incr count(macros)
    continue
  }
  incr count(cells)
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} { incr count(logic) }
  set count(area) [expr {$count(area) + [get_property [get_lib_cells */$master] area]}]
  if {[string match sg13g2_df* $master]} {
    incr count(flops)
    set clock_net [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]
    set driver [get_pins -of_objects $clock_net -filter "direction == output"]
    if {[llength $driver] && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_slgcp_1"} {
      incr count(gated)
    }
  }
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells $count(cells)"
puts $summary "cells_without_buffers_and_ties $count(logic)"
puts $summary "standard_cell_area_um2 [format %.1f $count(area)]"
puts $summary "flops $count(flops)"
puts $summary "gated_flops $count(gated)"
puts $summary "macros $count(macros)"
close $summary
puts "synth: $count(cells) cells ($count(logic) without buffers and ties), [format %.0f $count(area)] um2, $count(flops) flops, $count(gated) gated"
puts "synth: written to $out_dir"
