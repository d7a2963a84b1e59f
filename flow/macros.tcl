# Memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Set the channels and keep-outs
# A pair of memories faces its pins across a channel that holds the read
# registers. The backs of two pairs stand two back halos apart, so no row
# is left between them. The capture memory has no partner, and its channel
# is the strip in front of its pin edge.
set capture_channel [expr {120 * $dbu}]
set grid_channel [expr {140 * $dbu}]
set ::pin_halo [expr {5 * $dbu}]
set ::back_halo [expr {10 * $dbu}]
set ::channel_density 25
set ::middle_channel_density 12
set ::band_halo [expr {10 * $dbu}]
set back_gap [expr {2 * $::back_halo}]

# Find the memories by master
# The wrapper instance (u_grid_mem_3 in u_grid_mem_3.u_macro) gives each one
# its role and index.
set capture {}
set grid {}
set scratch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  set wrapper [lindex [split [$inst getName] ./] 0]
  if {$wrapper eq "u_cap_mem"} {
    set capture $inst
  } elseif {[regexp {^u_grid_mem_(\d+)$} $wrapper -> index]} {
    lappend grid [list $index $inst]
  } elseif {$wrapper eq "u_scratch_mem"} {
    set scratch $inst
  } else {
    utl::error FLW 920 "Memory [$inst getName] has no place in the floorplan."
  }
}
if {$capture eq "" || [llength $grid] != 12 || $scratch eq ""} {
  utl::error FLW 921 "Expected 1 capture, 12 grid and 1 scratch memory, found\
    [llength $capture], [llength $grid] and [llength $scratch]."
}
set grid [lmap entry [lsort -integer -index 0 $grid] {lindex $entry 1}]

# Read the turned sizes
# All memories stand upright (R90 or R270), so the LEF height is the width.
set wide_master [[lindex $grid 0] getMaster]
set ::memory_width [$wide_master getHeight]
set ::memory_height [$wide_master getWidth]
set capture_width [[$capture getMaster] getHeight]

# Place one memory with its keep-out
# The halo gives the keep-out's widths and a hard placement blockage covers
# it. R90 turns the LEF's bottom pin edge to the east and R270 to the west. The
# halo is zero on the core edge, small on the pin side and larger elsewhere.
proc place_memory {inst x y orient core_side} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$orient eq "R90"} {
    set left $::back_halo
    set right $::pin_halo
  } else {
    set left $::pin_halo
    set right $::back_halo
  }
  if {$core_side eq "north"} {
    set bottom $::band_halo
    set top 0
  } else {
    set bottom 0
    set top $::band_halo
  }
  odb::dbBox_create $inst $left $bottom $right $top
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}] $inst
}

# Place a column pair
# The west memory faces its pins east and the east one west. The read
# registers are fixed in the channel between them before placement. Global
# placement may fill the rest of the channel to a quarter of its area, so
# that the logic beside the memories stays there without crowding the
# memory nets at the channel's mouth. flow/spares.tcl removes the limit
# before detailed placement.
proc place_pair {west east x channel y tier density} {
  place_memory $west $x $y R90 $tier
  place_memory $east [expr {$x + $::memory_width + $channel}] $y R270 $tier
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [list [expr {($x + $::memory_width) / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {($x + $::memory_width + $channel) / double($dbu)}] [expr {($y + $::memory_height) / double($dbu)}]] \
    -max_density $density
}

set north_y [expr {$core_uy - $::memory_height}]
set south_y $core_ly

# Place the capture memory against the west edge
# It fills the north tier's west end with its pins east, so the south tier's
# west end holds logic. Its read register and collar stand in the channel in
# front of the pins, which global placement may fill to a quarter.
place_memory $capture $core_lx $north_y R90 north
set capture_ux [expr {$core_lx + $capture_width + $capture_channel}]
create_blockage -region [list [expr {($core_lx + $capture_width) / double($dbu)}] [expr {$north_y / double($dbu)}] \
  [expr {$capture_ux / double($dbu)}] [expr {$core_uy / double($dbu)}]] -max_density $::channel_density

# Place the grid pairs against the east edge
# Grids 0 to 5 form the north tier and 6 to 11 the south tier, west to east.
# The middle pair's channel is 60 um wider, because the grid read data and
# the phase generators of all twelve grids meet at its mouths. At 30 um
# wider, as in release 2.0, the shorter band of this outline left the global
# router 307 tracks over at them (L48), and at 60 um 57 (L50).
# Every net between a channel and the band crosses the channel's mouth on
# Metal2 or Metal4, since the memories block both. Filled to a quarter, the
# middle channel took logic whose nets brought 590 of them to the south
# mouth (L61), about the mouth's 600 free vertical tracks, against 393 in
# release 2.0. Its logic is therefore held to 12% of its area, which brought
# the mouths to 456 and 468 nets (L62). Holding it to 8% or moving the limit
# to the outer channels put more nets across the band west of the middle
# channel and raised the overflow (L63, L64, L66, L68).
set channels [list $grid_channel [expr {$grid_channel + 60 * $dbu}] $grid_channel]
set densities [list $::channel_density $::middle_channel_density $::channel_density]
set grid_width [expr {6 * $::memory_width + [tcl::mathop::+ {*}$channels] + 2 * $back_gap}]
set grid_lx [expr {$core_ux - $grid_width}]
set x $grid_lx
foreach pair {0 1 2} channel $channels density $densities {
  place_pair [lindex $grid [expr {2 * $pair}]] [lindex $grid [expr {2 * $pair + 1}]] $x $channel $north_y north \
    $density
  place_pair [lindex $grid [expr {2 * $pair + 6}]] [lindex $grid [expr {2 * $pair + 7}]] $x $channel $south_y south \
    $density
  set x [expr {$x + 2 * $::memory_width + $channel + $back_gap}]
}

# Place the scratch in the south tier's west corner
# It faces the lanes with its pins east. At the array's east end, back to
# back with the first grid pair, it closed the north tier to the logic that
# the grid block's middle band sheds westward, and the global router then
# stalled at the middle grid pair's mouths (L47 to L50).
place_memory $scratch $core_lx $south_y R90 south

# Report the regions
set array_lx [expr {$capture_ux + $::back_halo}]
set array_ux [expr {$grid_lx - $::back_halo}]
set band_ly [expr {$core_ly + $::memory_height + $::band_halo}]
set band_uy [expr {$north_y - $::band_halo}]
set lines [list \
  [format "capture memory   x %8.2f to %8.2f um, channel to %8.2f um" [expr {$core_lx / double($dbu)}] \
    [expr {($core_lx + $capture_width) / double($dbu)}] [expr {$capture_ux / double($dbu)}]] \
  [format "array region     x %8.2f to %8.2f um" [expr {$array_lx / double($dbu)}] [expr {$array_ux / double($dbu)}]] \
  [format "grid pairs       x %8.2f to %8.2f um" [expr {$grid_lx / double($dbu)}] [expr {$core_ux / double($dbu)}]] \
  [format "middle band      y %8.2f to %8.2f um" [expr {$band_ly / double($dbu)}] [expr {$band_uy / double($dbu)}]]]
set report [open $::env(REPORTS_DIR)/2_regions.txt w]
foreach line $lines {
  puts "regions: $line"
  puts $report $line
}
close $report
if {$array_ux - $array_lx < 2 * $::memory_width} {
  utl::error FLW 922 "The array region is narrower than a memory pair."
}
