# Signal pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die xMax] / double($dbu)}]
set ::die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]

# List ports by pattern in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins in order
# The pin at index anchor lands on the centre point.
proc spread {names layer edge centre pitch anchor} {
  set along [expr {$centre - $anchor * $pitch}]
  foreach name $names {
    switch $edge {
      west  {set location [list 0 $along]}
      east  {set location [list $::die_width $along]}
      south {set location [list $along 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

# Find the middle band and the free south edge
# The band lies between the memory tiers. The south edge is free in the
# widest gap between the memories of the south tier, west of the grid pairs.
set band_ly [$core yMin]
set band_uy [$core yMax]
set south_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
    lappend south_boxes [list [$box xMin] [$box xMax]]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set south_lx [$core xMin]
set south_ux [$core xMin]
set edge [$core xMin]
foreach box [lsort -integer -index 0 $south_boxes] {
  lassign $box left right
  if {$left - $edge > $south_ux - $south_lx} {
    set south_lx $edge
    set south_ux $left
  }
  set edge [expr {max($edge, $right)}]
}
set band_centre [expr {($band_ly + $band_uy) / 2.0 / $dbu}]
set band_height [expr {($band_uy - $band_ly) / double($dbu)}]

# Place the front-end pins on the west edge
# The clock sits in the middle of the list, anchored at mid-west.
set west [ports {rst_n fe_valid fe_i* fe_q* fe_capture_en fe_agc_gain*}]
set clock_index [expr {[llength $west] / 2}]
set west [linsert $west $clock_index clk]
spread $west Metal3 west [expr {$::die_height / 2}] 5.04 $clock_index

# Place the bus pins on the east edge
set east [ports {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr irq}]
set east_pitch 4.2
if {[llength $east] * $east_pitch > $band_height} {
  utl::error FLW 930 "The east pins do not fit in the middle band."
}
spread $east Metal3 east $band_centre $east_pitch [expr {([llength $east] - 1) / 2.0}]

# Place the test pins on the south edge
# Each chain's input and output stand side by side. The row of pins keeps
# its centre at the fraction of the width that it had in release 2.0, so
# that the abstract only scales, unless that would take it past the first
# south memory, where it then ends.
set south [ports {test_mode scan_en}]
foreach bterm [ports {scan_in*}] {
  lappend south $bterm [string map {scan_in scan_out} $bterm]
}
lappend south {*}[ports {mbist_start mbist_done mbist_fail}]
set south_pitch 19.68
set south_centre [expr {0.3143 * $::die_width}]
set south_half [expr {([llength $south] - 1) / 2.0 * $south_pitch}]
set south_centre [expr {min($south_centre, $south_ux / double($dbu) - $south_pitch - $south_half)}]
if {$south_centre - $south_half < $south_lx / double($dbu) || $south_centre + $south_half > $south_ux / double($dbu)} {
  utl::error FLW 931 "The south pins do not fit between the memories."
}
spread $south Metal2 south $south_centre $south_pitch [expr {([llength $south] - 1) / 2.0}]

puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
