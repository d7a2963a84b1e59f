# Supply pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set ::layer [[[ord::get_db] getTech] findLayer TopMetal1]
set depth [expr {10 * $dbu}]

# Find the TopMetal1 strap of a net nearest to x
# Only straps that run the whole core height count.
proc strap_near {net x} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::layer || [$box dy] < [$::die dy] / 2} {
        continue
      }
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $box]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "No TopMetal1 strap of [$net getName] near x [expr {$x / 1000.0}] um."
  }
  return [lindex $best 1]
}

# Make a pin on each tap
# The chip's TopMetal2 ring crosses the block at a sixth, half and five
# sixths of the width on the north edge and a quarter and three quarters on
# the south edge. The strap under each tap is run out to the die edge, and
# the pin covers its last 10 um.
set taps {north 1 6 north 1 2 north 5 6 south 1 4 south 3 4}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {edge numerator denominator} $taps {
    set strap [strap_near $net [expr {[$::die xMax] * $numerator / $denominator}]]
    set x1 [$strap xMin]
    set x2 [$strap xMax]
    if {$edge eq "north"} {
      odb::dbSBox_create $swire $::layer $x1 [$strap yMax] $x2 [$::die yMax] STRIPE
      set y1 [expr {[$::die yMax] - $depth}]
      set y2 [$::die yMax]
    } else {
      odb::dbSBox_create $swire $::layer $x1 [$::die yMin] $x2 [$strap yMin] STRIPE
      set y1 [$::die yMin]
      set y2 [expr {[$::die yMin] + $depth}]
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $::layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts [format "supply_pins: %s on the %s edge at x %.2f um" $name $edge [expr {($x1 + $x2) / 2.0 / $dbu}]]
  }
}
