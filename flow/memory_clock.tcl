# Memory clock offsets

# Measure how far each memory's clock pin leads its own registers
# Its own registers are those that its read data enter and those that drive
# its address, data and enables. The lead is their mean clock arrival less
# the arrival at A_CLK, both rising and late.
proc ::memory_clock_lead {macro} {
  set clock [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set reads [get_fanout -from [get_pins $macro/A_DOUT*] -endpoints_only -flat]
  set inputs [get_pins "$macro/A_ADDR* $macro/A_DIN* $macro/A_MEN $macro/A_WEN $macro/A_REN"]
  set writes [get_fanin -to $inputs -startpoints_only -flat]
  set sum 0.0
  set count 0
  foreach pin [concat $reads $writes] {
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
# A memory whose read data enter their register at the next edge needs 0.2
# to 0.4 ns of lead at the routed design, and gets the window round 0.30 ns
# here. Repair and routing moved the leads by -0.07 to +0.05 ns between the
# tree and the routed layout (L62 to L65), the south middle grids losing
# most, so at 0.22 ns four grids ended under 0.2 ns in L62 and at 0.28 ns
# one did in L65. The
# capture memory's read register takes its data at the second edge, so the
# lead serves only its input hold, which is 0.85 ns on the address and
# 1.05 ns on the data at the slow corner. A register gives 0.35 to 0.4 ns
# from clock to output, so a lead near 0.8 ns leaves few inputs a delay
# cell, where 0.28 ns would leave every data input some 0.4 ns short. The
# lead costs the inputs as much setup, which their full cycle has to spare.
proc ::lead_window {macro} {
  if {[string match u_cap_mem.* $macro]} {
    return {0.76 0.8 0.84 1.0}
  }
  return {0.28 0.30 0.32 0.36}
}

# Delay a memory that the tree clocks too early
# A memory ahead of its window gets buffers on its clock pin, one at a time
# and each of the size that brings the lead nearest the window's aim, up to
# three. The read data's setup gains with every picosecond of lead,
# and in L24 a memory balanced to 0.204 ns left its read path 0.271 ns,
# under the block's 0.30 ns. One that is short of its window is left to the
# report, because it would need an earlier tap.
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

# Delay the read registers of every memory
# The read registers sit behind the wrapper's own gate, whose short branch
# the tree clocks about 0.5 ns ahead of the registers that drive the memory.
# Balanced to their mean, the routed memory then trailed its read registers
# by 0.10 to 0.12 ns in L24 and L25, which came off the read data's setup
# (0.271 and 0.299 ns). A buffer on the read gate's output, of the size
# nearest 0.15 ns, moves them later. Their own paths onward keep over 2 ns
# of setup. The buffer switches in every cycle that reads the memory, so
# the sizes stop at sg13g2_buf_4: with sg13g2_buf_16 on the twelve grid
# memories the sweep drew 0.35 mW more. This runs before the memories are balanced, since the read
# registers count among their own.
proc ::delay_read_registers {} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
  set block [ord::get_db_block]
  foreach macro [::memories] {
    set wrapper [regsub {\.u_macro$} $macro {}]
    set before [::memory_read_arrival $macro]
    set gate [get_cells $wrapper.u_cg_rdata.u_cell]
    set net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
    set name [string map {. _} $wrapper]_read_clock_delay
    set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -net $net -buffer_name $name -net_name ${name}_net]
    lassign [[$block findInst [get_full_name $gate]] getLocation] x y
    set inst [$block findInst [get_full_name $buffer]]
    set best {}
    foreach size $sizes {
      replace_cell $buffer $size
      $inst setLocation $x $y
      estimate_parasitics -placement
      set delay [expr {[::memory_read_arrival $macro] - $before}]
      if {$best eq "" || abs($delay - 0.15) < abs([lindex $best 1] - 0.15)} {
        set best [list $size $delay]
      }
    }
    replace_cell $buffer [lindex $best 0]
    $inst setLocation $x $y
    estimate_parasitics -placement
    puts [format "memory_clock: read registers of %s %.3f ns later after %s on their gate" \
      $macro [lindex $best 1] [lindex $best 0]]
  }
}
