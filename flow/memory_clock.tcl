# Memory clock offsets

# Measure how far each memory's clock pin leads its own registers
# A single-cycle memory's own registers are those that its read data enter,
# since their setup is what the lead buys. The capture memory's read register
# loads at the second edge, so its lead serves the hold of its inputs, and
# its own registers also count those that drive its address, data and
# enables. The lead is their mean clock arrival less the arrival at A_CLK,
# both rising and late.
proc ::memory_clock_lead {macro} {
  set clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set pins [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]
  if {[::is_capture_memory $macro]} {
    set inputs [get_pins "$macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN"]
    set pins [concat $pins [get_fanin -to $inputs -startpoints_only -flat]]
  }
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
    if {[llength $clock_pins] != 1 || [get_property $cell is_memory]} {
      continue
    }
    set sum [expr {$sum + [get_property [lindex $clock_pins 0] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "memory_clock: no registers found for $macro"
  }
  return [list [expr {$sum / $count - $clock}] $count $clock]
}

proc ::is_capture_memory {macro} {
  return [string match u_cap_mem.* $macro]
}

proc ::memories {} {
  set names {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory]} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort $names]
}

# Write the leads to a report
proc ::report_memory_clocks {path} {
  set stream [open $path w]
  puts $stream [format "%-24s %8s %10s %9s" memory clock_ns registers lead_ns]
  foreach macro [::memories] {
    lassign [::memory_clock_lead $macro] lead count clock
    puts $stream [format "%-24s %8.3f %10d %9.3f" $macro $clock $count $lead]
  }
  close $stream
}

# Put a buffer in front of a memory pin
# Left where it was inserted, a clock delay buffer could stand 190 um from
# the pin, and the routed wire then made the lead up to 0.14 ns shorter than
# estimated. Beside the pin, outside the 5 um keep-out, the delay rests on
# the cells.
proc ::place_beside_memory_pin {macro buffer {pin_name A_CLK}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set memory [$block findInst $macro]
  set pin [$memory findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "memory_clock: no shape for $macro/$pin_name"
  }
  set box [$memory getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set step [expr {8 * $dbu}]
  set inst [$block findInst [get_full_name $buffer]]
  if {$pin_x < $centre_x} {
    set x [expr {[$box xMin] - $step - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $inst setLocation $x $pin_y
}

# Give each memory its window of lead
# A single-cycle memory's read register needs about 0.45 ns of lead at the
# slow corner, and more by the early derate on the registers' own branch
# (the specification, section Memories). The routed layout must show 0.6 to
# 0.85 ns. Repair and routing moved the leads by -0.08 to +0.05 ns between
# the tree and the routed layout (L62 to L65, L74), so the tree holds them
# to 0.68 to 0.84 ns. A delay buffer at the pin moves a lead by 0.1 to
# 0.17 ns, more than a narrower window, so only a lead past it gets one.
# The capture memory's read register takes its data at the second edge, so
# the lead serves only its input hold, which is 0.85 ns on the address and
# 1.05 ns on the data at the slow corner. A register gives 0.35 to 0.4 ns
# from clock to output, so a lead near 0.8 ns leaves few inputs a delay
# cell, where 0.28 ns would leave every data input some 0.4 ns short. The
# lead costs the inputs as much setup, which their full cycle has to spare.
proc ::lead_window {macro} {
  if {[::is_capture_memory $macro]} {
    return {0.76 0.8 0.84 1.0}
  }
  return {0.68 0.74 0.84 0.84}
}

# Find the clock net that drives a memory's clock pin from a level higher
# Each step goes up through one tree buffer, or through two inverters so
# that the edge keeps its sense, and stops at a clock gate or a port.
proc ::clock_net_above {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[string match sg13g2_inv_* $name]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      return $net
    }
  }
}

# Take out tree cells whose output drives nothing
proc ::remove_unloaded_clock_cells {net} {
  while {$net ne "" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    if {![$driver isOutputSignal]} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set above [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {$above eq "NULL" ? "" : $above}]
  }
}

# Tap a memory that the tree clocks too late higher up its branch
# A single-cycle memory short of its window is moved one level up its
# branch at a time, up to its gate, until the lead reaches the window. The
# leaf that it leaves is removed when nothing else hangs on it. A lead past
# the window is then brought back by the delay buffers beside the pin.
proc ::tap_memory_clocks {} {
  set block [ord::get_db_block]
  foreach macro [::memories] {
    lassign [::lead_window $macro] low aim high most
    set lead [lindex [::memory_clock_lead $macro] 0]
    set start $lead
    set steps 0
    set clock_pin [[$block findInst $macro] findITerm A_CLK]
    while {$lead < $low} {
      set leaf [$clock_pin getNet]
      set above [::clock_net_above $leaf]
      if {$above eq ""} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $above
      ::remove_unloaded_clock_cells $leaf
      estimate_parasitics -placement
      set lead [lindex [::memory_clock_lead $macro] 0]
      incr steps
    }
    if {$steps > 0} {
      puts [format "memory_clock: %s led by %.3f ns, %.3f ns from %d level(s) higher on its branch" \
        $macro $start $lead $steps]
    }
  }
}

# Delay a memory that the tree clocks too early
# A memory ahead of its window gets buffers on its clock pin, one at a time
# and each of the size that brings the lead nearest the window's aim, up to
# three. The read data's setup gains with every picosecond of lead,
# and in L24 a memory balanced to 0.204 ns left its read path 0.271 ns,
# under the block's 0.30 ns. One still short of its window after the tap is
# left to the report.
proc ::balance_memory_clocks {} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach macro [::memories] {
    lassign [::lead_window $macro] low aim high most
    set lead [lindex [::memory_clock_lead $macro] 0]
    set start $lead
    set added {}
    while {$lead > $high && [llength $added] < 3} {
      set name [string map {. _} $macro]_clock_delay
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_pins $macro/A_CLK] \
        -buffer_name $name -net_name ${name}_net]
      ::place_beside_memory_pin $macro $buffer
      set best {}
      foreach size $sizes {
        replace_cell $buffer $size
        ::place_beside_memory_pin $macro $buffer
        estimate_parasitics -placement
        set trial [lindex [::memory_clock_lead $macro] 0]
        set miss [expr {abs($trial - $aim) + ($trial < $low || $trial > $high ? 1.0 : 0.0)}]
        if {$best eq "" || $miss < [lindex $best 2]} {
          set best [list $size $trial $miss]
        }
      }
      # Take the buffer out again when no size lands in the window and the
      # lead without it is within the plan's bound
      if {[lindex $best 2] >= 1.0 && $lead <= $most} {
        remove_buffers [get_cells [get_full_name $buffer]]
        estimate_parasitics -placement
        set lead [lindex [::memory_clock_lead $macro] 0]
        break
      }
      replace_cell $buffer [lindex $best 0]
      ::place_beside_memory_pin $macro $buffer
      estimate_parasitics -placement
      set lead [lindex $best 1]
      lappend added [lindex $best 0]
    }
    if {$added eq ""} {
      puts [format "memory_clock: %s leads by %.3f ns" $macro $lead]
    } else {
      puts [format "memory_clock: %s led by %.3f ns, %.3f ns after %s on its clock pin" \
        $macro $start $lead [join $added ", "]]
    }
  }
}

# Measure the mean clock arrival at a memory's read registers
proc ::memory_read_arrival {macro} {
  set sum 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set sum [expr {$sum + [get_property [lindex $clock_pins 0] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "memory_clock: no read registers found for $macro"
  }
  return [expr {$sum / $count}]
}

# Write each memory's access at its routed clock
# The access is the latest A_DOUT arrival less the A_CLK arrival, with the
# late derate of the constraints. The slew is A_CLK's and the load is the
# largest A_DOUT net's, pins and wire. A single-cycle memory's access must
# end inside one clk period, the capture memory's inside two.
proc ::report_memory_access {path} {
  set stream [open $path w]
  puts $stream [format "%-24s %6s %8s %8s %8s %9s %9s %8s" memory cycles clock_ns slew_ns load_ff access_ns \
    reads_ns lead_ns]
  foreach macro [::memories] {
    set clock_pin [get_pins $macro/A_CLK]
    set clock [get_property $clock_pin arrival_max_rise]
    set slew [get_property $clock_pin slew_max_rise]
    set latest 0.0
    set load 0.0
    foreach pin [get_pins $macro/A_DOUT*] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set load [expr {max($load, [get_property [get_nets -of_objects $pin] capacitance])}]
    }
    set cycles [expr {[::is_capture_memory $macro] ? 2 : 1}]
    set reads [::memory_read_arrival $macro]
    puts $stream [format "%-24s %6d %8.3f %8.3f %8.2f %9.3f %9.3f %8.3f" $macro $cycles $clock $slew \
      [expr {$load * 1000.0}] [expr {$latest - $clock}] $reads [expr {$reads - $clock}]]
  }
  close $stream
}
