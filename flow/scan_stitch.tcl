# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Chains per clock
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set chain_clocks {clk 15 pclk 1}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back to its port
# The walk passes buffers, inverters and clock gates by their A or CLK input.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# Find the net behind a port's input buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

# Make a net for an output that has none
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Add a placed buffer
proc add_buffer {name master input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie and the buffers it drives once they feed nothing
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sort the scan flops by clock
set flops [dict create]
set unknown {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_clocks $port]} {
    lappend unknown [$inst getName]
    continue
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $unknown]} {
  utl::error FLW 960 "[llength $unknown] scan flops have no clock from a known port, such as [lindex $unknown 0]."
}

# Order each clock's flops along a serpentine
# Strips run north-south, about two flop pitches wide, and alternate in
# direction, so that consecutive flops stand close together.
proc serpentine {entries} {
  set die [[ord::get_db_block] getDieArea]
  set pitch [expr {sqrt(double([$die dx]) * [$die dy] / [llength $entries])}]
  set strip [expr {max(1, int(2 * $pitch))}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Stitch the chains
# Each clock's order is cut into chains whose lengths differ by one at most.
# The scan input and output get a buffer each beside their pins.
set input_master [$db findMaster sg13g2_buf_2]
set output_master [$db findMaster sg13g2_buf_4]
set scan_enable [port_net scan_en]
set chain 0
set report [open $::env(RESULTS_DIR)/3_scan_chains.txt w]
foreach {clock count} $chain_clocks {
  set order [serpentine [dict get $flops $clock]]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {($total * $part) / $count}]
    set last [expr {($total * ($part + 1)) / $count - 1}]
    set members [lrange $order $first $last]

    # Drive the first flop from the scan input
    set input_pin [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$input_pin xMin]))}]
    set y [$core yMin]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    add_buffer "scan_in_${chain}_buffer" $input_master [[$block findBTerm "scan_in\[$chain\]"] getNet] $previous $x $y

    # Link each flop to the one before
    foreach flop $members {
      [$flop findITerm SCD] connect $previous
      [$flop findITerm SCE] connect $scan_enable
      set previous [output_net [$flop findITerm Q]]
    }

    # Drive the scan output from the last flop
    # The output was tied low in the netlist, so its tie is removed.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    remove_dead_driver $old_net
    set output_net [odb::dbNet_create $block "scan_out_${chain}_driven"]
    $output connect $output_net
    set output_pin [[lindex [$output getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$output_pin xMin]))}]
    add_buffer "scan_out_${chain}_buffer" $output_master $previous $output_net $x $y

    set message [format "chain %2d: %-4s %5d flops, %s to %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan_stitch: $message"
    puts $report $message
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
    incr chain
  }
}
close $report
