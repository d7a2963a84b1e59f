# Pre-placed cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# First-level clock gates

# Find the gates in the top
# A first-level gate is the cell of a top-level instance u_cg_* (for example
# u_cg_lane_0.u_cell).
set gates {}
foreach inst [$block getInsts] {
  set levels [split [$inst getName] ./]
  if {[llength $levels] == 2 && [string match u_cg_* [lindex $levels 0]]
      && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  utl::error FLW 950 "No first-level clock gate found."
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# Find the row at the die centre
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set centre_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && $centre_y < [$box yMax] && [$box xMin] <= $centre_x && $centre_x < [$box xMax]} {
    set centre_row $row
    break
  }
}
if {$centre_row eq ""} {
  utl::error FLW 951 "No row lies under the die centre."
}

# Stack the gates in a square block round the centre
# They are fixed, so that global placement builds the gated logic round the
# clock root and the tree builder finds them in one spot.
set site_width [[$centre_row getSite] getWidth]
set row_height [[$centre_row getSite] getHeight]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set columns [expr {int(ceil(sqrt([llength $gates])))}]
set rows [expr {int(ceil([llength $gates] / double($columns)))}]
set row_x [[$centre_row getBBox] xMin]
set first_x [expr {$centre_x - $columns * $gate_width / 2}]
set first_x [expr {$row_x + (($first_x - $row_x) / $site_width) * $site_width}]
set first_y [expr {[[$centre_row getBBox] yMin] - ($rows / 2) * $row_height}]
set index 0
foreach gate $gates {
  set x [expr {$first_x + ($index % $columns) * $gate_width}]
  set y [expr {$first_y + ($index / $columns) * $row_height}]
  set orient ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $gate_width <= [$box xMax]} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 952 "No row holds clock gate [$gate getName] near the centre."
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr index
}
puts [format "preplace: %d first-level gates fixed at (%.1f, %.1f) um" [llength $gates] \
  [expr {$first_x / double($dbu)}] [expr {$first_y / double($dbu)}]]

# Fix a cell in a row, filled from one end
# Cells that share a row stand side by side, those of the west end from the
# row's start and those of the east end from its end.
set ::row_use [dict create]
proc place_in_row {inst row end} {
  set box [$row getBBox]
  set name [$row getName]
  foreach key [list "$name west" "$name east"] {
    if {![dict exists $::row_use $key]} {
      dict set ::row_use $key 0
    }
  }
  set width [[$inst getMaster] getWidth]
  set offset [dict get $::row_use "$name $end"]
  set other [dict get $::row_use "$name [expr {$end eq "west" ? "east" : "west"}]"]
  if {$offset + $width + $other > [$box dx]} {
    utl::error FLW 954 "Row $name is too short for the cells fixed in it."
  }
  if {$end eq "west"} {
    set x [expr {[$box xMin] + $offset}]
  } else {
    set x [expr {[$box xMax] - $offset - $width}]
  }
  dict set ::row_use "$name $end" [expr {$offset + $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
}

# Find the row at a height among candidates
proc row_at {rows y} {
  foreach row $rows {
    if {[[$row getBBox] yMin] <= $y && $y < [[$row getBBox] yMax]} {
      return $row
    }
  }
  return ""
}

# Put each memory's read registers against its data pins
# The read data leave a memory 6.8 ns after the clock at the slow corner, so
# each flop that A_DOUT[k] feeds is fixed in the row of that pin, just
# outside the memory's keep-out.
set placed_registers 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set east [expr {[$memory getOrient] eq "R90"}]
  set beside {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    if {($east && [$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] < 20 * $dbu)
        || (!$east && [$row_box xMax] <= [$box xMin] && [$box xMin] - [$row_box xMax] < 20 * $dbu)} {
      lappend beside $row
    }
  }
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} {
        continue
      }
      set row [row_at $beside $pin_y]
      if {$row eq ""} {
        utl::error FLW 953 "No row beside [$memory getName] for [$flop getName]."
      }
      place_in_row $flop $row [expr {$east ? "west" : "east"}]
      incr placed_registers
    }
  }
}
puts "preplace: $placed_registers read registers fixed beside their memory pins"

# Put the front-end pin registers against the west edge
# The sample port's budget leaves 2.7 ns inside the block, so the first flop
# of each input and the flop behind each output stand in the row of the pin.
set core [$block getCoreArea]
set west_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == [$core xMin]} {
    lappend west_rows $row
  }
}
set pin_registers 0
foreach bterm [$block getBTerms] {
  if {![string match fe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set flops {}
  foreach iterm [[$bterm getNet] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] && $pin in {D Q}} {
      lappend flops [$iterm getInst]
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set row [row_at $west_rows [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {$row eq ""} {
    utl::error FLW 955 "No row at the west edge for [$bterm getName]."
  }
  foreach flop $flops {
    if {[$flop getPlacementStatus] ne "FIRM"} {
      place_in_row $flop $row west
      incr pin_registers
    }
  }
}
puts "preplace: $pin_registers front-end registers fixed beside their pins"
