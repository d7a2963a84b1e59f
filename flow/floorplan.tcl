# Die and core outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum the areas
# Synthesis buffers are left out because the floorplan step removes them.
# Every flop is counted with the area of its scan twin.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
    incr flops
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Size the core for 62% utilization
set utilization 0.62
set core_target [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# Keep five rows all round
# The supply ring takes 16.5 um (4.5 um offset, two 5 um rings and their
# 2 um gap), and the rest is left for the pin wiring. A sixth row took the
# die of the current netlist to 7.007 mm2, over the 7 mm2 outline.
set margin [expr {5 * $row_height}]

# Solve a 3:2 die for that core
# With a die of 1.5 H by H, the core is (1.5 H - 2 m) by (H - 2 m).
set die_height [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_target)) / 3}]
set core_width [expr {ceil((1.5 * $die_height - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area [expr {$die_width * $die_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the outline
set lines [list \
  [format "cells without buffers   %12.0f um2" $cell_area] \
  [format "scan increment          %12.0f um2 (%d flops)" $scan_area $flops] \
  [format "macros                  %12.0f um2" $macro_area] \
  [format "core target at %.0f%%     %12.0f um2" [expr {100 * $utilization}] $core_target] \
  [format "core                    %9.2f x %.2f um" $core_width $core_height] \
  [format "die                     %9.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_area / 1e6}]] \
  [format "margin                  %9.2f um" $margin] \
  [format "buffers left out        %9d" $buffers]]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report

if {$die_area > 7.0e6} {
  utl::warn FLW 901 [format "The die of %.3f mm2 exceeds the 7 mm2 outline." [expr {$die_area / 1e6}]]
}
