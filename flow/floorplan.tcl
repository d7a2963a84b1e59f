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

# Frozen outline
# The core and die were sized at RTL freeze for 62% utilization of the
# scan-inserted cell area plus the macros, with five rows all round, and are
# now fixed in the layout settings. This step only reports what the netlist
# gives in them.
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / $core_area}]

# Report the outline
set lines [list \
  [format "cells without buffers   %12.0f um2" $cell_area] \
  [format "scan increment          %12.0f um2 (%d flops)" $scan_area $flops] \
  [format "macros                  %12.0f um2" $macro_area] \
  [format "core                    %9.2f x %.2f um, %.0f um2" $core_width $core_height $core_area] \
  [format "die                     %9.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_area / 1e6}]] \
  [format "utilization             %9.1f%% (frozen at 62%%, at most %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_MAX_UTILIZATION)}]] \
  [format "buffers left out        %9d" $buffers]]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report

# Stop when the netlist outgrows the outline
if {$utilization > $::env(FLOORPLAN_MAX_UTILIZATION)} {
  utl::error FLW 902 [format "The netlist needs %.1f%% of the frozen core, over the %.0f%% that it can take." \
    [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_MAX_UTILIZATION)}]]
}
