# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Set the TopMetal1 straps
# A strap pair repeats every 1/(12 k) of the die width, so a pair lies on each
# tap at a sixth and a quarter of the width. k is the least that still puts a
# whole pair over the narrowest row, so the rails in every memory channel
# reach both nets, and that keeps the pairs at most 30 um apart. Once the
# memory channels were widened, the channel rule alone gave pairs every
# 89.8 um, and the static drop of the sweep rose from 1.49% to 1.84% on VSS.
# Each tap feeds the one strap under it, which carries up to 46 mA before
# the Metal5 straps spread the current. At 5 um the static drop of the sweep
# was 1.92% on VSS; at 8 um it is 1.43%.
set top_width 8.0
set top_spacing 3.0
set narrowest [$core dx]
foreach row [$block getRows] {
  set narrowest [expr {min($narrowest, [[$row getBBox] getDX])}]
}
set narrowest [expr {$narrowest / double($dbu)}]
set span [expr {2 * $top_width + $top_spacing}]
set top_pitch_limit 30.0
set taps_per_twelfth [expr {int(ceil($die_width / 12 / ($narrowest - $span)))}]
set taps_per_twelfth [expr {max($taps_per_twelfth, int(ceil($die_width / 12 / $top_pitch_limit)))}]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid] / double($dbu)}]
set top_pitch [expr {round($die_width / 12 / $taps_per_twelfth / $grid) * $grid}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set top_offset [expr {round(($top_pitch - fmod($core_lx, $top_pitch) - ($span - $top_width) / 2) / $grid) * $grid}]
puts [format "pdn: TopMetal1 pairs every %.3f um (die width / %d), narrowest row %.2f um" \
  $top_pitch [expr {12 * $taps_per_twelfth}] $narrowest]

# Set the Metal5 straps
# Each strap lies in the middle of a row, clear of both rails, and is 1 um
# wide. Straps of 2.2 um blocked the other net's rail vias over four rows by
# wide-metal spacing. Metal5 is the only layer that carries current east and
# west, so a pair spans six rows. At twenty rows the static drop at the east
# grid memories was 1.87% on VDD and 2.04% on VSS; at six it is 1.71% and
# 1.92%.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set metal5_width 1.0
set metal5_pitch [expr {6 * $row_height}]
set metal5_offset [expr {$row_height / 2}]

# Build the core grid
# Stripe offsets give the centre of the first strap.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset -starts_with POWER -extend_to_core_ring

# Join TopMetal1 to the rails with stacks at most two cuts wide
# The rails draw little current, and a stack as wide as the 8 um strap closed
# about 17 Metal2 and Metal4 tracks under every strap on every row. With
# full-width stacks and pairs every 29.9 um the global router overflowed by
# 37,688 tracks; with two cuts it overflowed by 673, and the static drop of
# the sweep was 1.24% on VDD and 1.35% on VSS.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Read the memory supply pins
# VDD!, VDDARRAY! and VSS! run across each memory on Metal4 at a fixed pitch.
# Metal5 straps laid on top of them take the vias along their whole length.
set memory_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_master [$inst getMaster]
    break
  }
}
set starts {}
foreach mpin [[$memory_master findMTerm VDD!] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend starts [list [$box xMin] [$box xMax]]
  }
}
set starts [lsort -integer -index 0 $starts]
set strap_offset [expr {([lindex $starts 0 0] + [lindex $starts 0 1]) / 2.0 / $dbu}]
set strap_width [expr {([lindex $starts 0 1] - [lindex $starts 0 0]) / double($dbu)}]
set strap_pitch [expr {([lindex $starts 1 0] - [lindex $starts 0 0]) / double($dbu)}]
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Build the memory grids
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {RM_IHPSG13_.*} \
  -orient {R90 R270} -halo {2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
