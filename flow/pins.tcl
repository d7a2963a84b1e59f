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
# The band lies between the memory tiers, and the south edge is free between
# the capture pairs and the grid pairs.
set band_ly [$core yMin]
set band_uy [$core yMax]
set south_lx [$core xMin]
set south_ux [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
    if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
      set south_lx [expr {max($south_lx, [$box xMax])}]
    } else {
      set south_ux [expr {min($south_ux, [$box xMin])}]
    }
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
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
# Each chain's input and output stand side by side.
set south [ports {test_mode scan_en}]
foreach bterm [ports {scan_in*}] {
  lappend south $bterm [string map {scan_in scan_out} $bterm]
}
lappend south {*}[ports {mbist_start mbist_done mbist_fail}]
set south_pitch 19.68
set south_centre [expr {($south_lx + $south_ux) / 2.0 / $dbu}]
if {[llength $south] * $south_pitch > ($south_ux - $south_lx) / double($dbu)} {
  utl::error FLW 931 "The south pins do not fit between the memories."
}
spread $south Metal2 south $south_centre $south_pitch [expr {([llength $south] - 1) / 2.0}]

puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"
