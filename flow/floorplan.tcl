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

# Add the spare cells
# The spare clusters go in during placement, so their area is counted here
# from the cluster list, with one tie cell for every eight inputs and one
# diode for each output.
set spare_area 0.0
set spare_inputs 0
foreach {role name} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 903 "Spare cell $name is not in the libraries."
  }
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr spare_inputs
    }
  }
}
set tie [$db findMaster $::env(SPARE_TIE)]
set ties [expr {($spare_inputs + 7) / 8}]
set diode [$db findMaster $::env(SPARE_DIODE)]
set diodes [expr {[llength $::env(SPARE_CELLS)] / 2}]
set spare_area [expr {$::env(SPARE_CLUSTERS) * ($spare_area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)
  + $diodes * [$diode getWidth] * [$diode getHeight] / double($dbu * $dbu))}]

# Size the outline
# The die is a 3:2 rectangle whose core, five rows in from each edge, gives
# the target utilization. The core is rounded up to whole sites and rows.
set margin [expr {5 * $row_height}]
set needed [expr {($cell_area + $scan_area + $spare_area + $macro_area) / $::env(FLOORPLAN_TARGET_UTILIZATION)}]
set linear [expr {-5.0 * $margin}]
set constant [expr {4.0 * $margin * $margin - $needed}]
set sized_height [expr {(-$linear + sqrt($linear * $linear - 6.0 * $constant)) / 3.0}]
set sized_core_width [expr {ceil((1.5 * $sized_height - 2 * $margin) / $site_width) * $site_width}]
set sized_core_height [expr {ceil(($sized_height - 2 * $margin) / $row_height) * $row_height}]

# Read the fixed outline
# The outline that sizing gave at the derivative's freeze is fixed in the
# layout settings. This step reports what the netlist now gives in it.
lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $scan_area + $spare_area + $macro_area) / $core_area}]

# Report the outline
set lines [list \
  [format "cells without buffers   %12.0f um2" $cell_area] \
  [format "scan increment          %12.0f um2 (%d flops)" $scan_area $flops] \
  [format "spare cells             %12.0f um2 (%d clusters)" $spare_area $::env(SPARE_CLUSTERS)] \
  [format "macros                  %12.0f um2" $macro_area] \
  [format "sized core              %9.2f x %.2f um at %.0f%%" $sized_core_width $sized_core_height \
    [expr {100 * $::env(FLOORPLAN_TARGET_UTILIZATION)}]] \
  [format "sized die               %9.2f x %.2f um, %.3f mm2" [expr {$sized_core_width + 2 * $margin}] \
    [expr {$sized_core_height + 2 * $margin}] \
    [expr {($sized_core_width + 2 * $margin) * ($sized_core_height + 2 * $margin) / 1e6}]] \
  [format "core                    %9.2f x %.2f um, %.0f um2" $core_width $core_height $core_area] \
  [format "die                     %9.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_area / 1e6}]] \
  [format "utilization             %9.1f%% (sized for %.0f%%, at most %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_TARGET_UTILIZATION)}] \
    [expr {100 * $::env(FLOORPLAN_MAX_UTILIZATION)}]] \
  [format "buffers left out        %9d" $buffers]]
set report [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $lines {
  puts "outline: $line"
  puts $report $line
}
close $report

# Stop when the netlist outgrows the outline
if {$utilization > $::env(FLOORPLAN_MAX_UTILIZATION)} {
  utl::error FLW 902 [format "The netlist needs %.1f%% of the fixed core, over the %.0f%% that it can take." \
    [expr {100 * $utilization}] [expr {100 * $::env(FLOORPLAN_MAX_UTILIZATION)}]]
}
