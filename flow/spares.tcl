# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Remove the channel density limits
# They serve global placement only, and detailed placement refuses the read
# registers fixed under them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Read the cluster contents
# The layout settings list each cluster's cells by role, and the floorplan
# counts the same list.
set cluster_cells $::env(SPARE_CELLS)
set flop_master [dict get $cluster_cells flop]
set tie_master $::env(SPARE_TIE)
set diode_master $::env(SPARE_DIODE)
set tie_fanout 8
set cluster_target $::env(SPARE_CLUSTERS)

# Collect the keep-outs
# Clusters stay 40 um clear of every memory, as global placement's halo
# does.
set keep_out [expr {40 * $dbu}]
set keep_outs {}
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set box [[sta::sta_to_db_inst $memory] getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
if {[llength $keep_outs] < 14} {
  utl::error FLW 970 "Found [llength $keep_outs] keep-outs, fewer than the 14 memories."
}

# Find the lattice points clear of the keep-outs
# A point is the lower left corner of a cluster three rows high and 24 um
# wide. The lattice is centred on the core.
set cluster_width [expr {24 * $dbu}]
set cluster_height [expr {3 * $row_height}]
proc clear_points {pitch core width height keep_outs} {
  set points {}
  set x_first [expr {[$core xMin] + ([$core dx] % $pitch) / 2 + ($pitch - $width) / 2}]
  set y_first [expr {[$core yMin] + ([$core dy] % $pitch) / 2 + ($pitch - $height) / 2}]
  for {set y $y_first} {$y + $height <= [$core yMax]} {incr y $pitch} {
    for {set x $x_first} {$x + $width <= [$core xMax]} {incr x $pitch} {
      set clear 1
      foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Choose the pitch
# It shrinks in 1 um steps from 300 um until the clear points reach the
# target count.
set pitch [expr {300 * $dbu}]
set points [clear_points $pitch $core $cluster_width $cluster_height $keep_outs]
while {[llength $points] < $cluster_target} {
  incr pitch [expr {-$dbu}]
  set points [clear_points $pitch $core $cluster_width $cluster_height $keep_outs]
}
# Keep the target count
# The last pitch can give a few points too many, so points are taken evenly
# from the list until the count is the one that the floorplan counted.
set found [llength $points]
set points [lmap index [lsearch -all $points *] {
  if {$index * $cluster_target / $found != ($index + 1) * $cluster_target / $found} {
    lindex $points $index
  } else {
    continue
  }
}]
puts [format "spares: %d clusters from %d points on a %.0f um pitch" [llength $points] $found \
  [expr {$pitch / double($dbu)}]]

# Build the clusters
# Cells stand side by side in rows from the point, and detailed
# placement legalizes them with the rest.
set cluster 0
foreach point $points {
  set prefix [format "spare_%03d" $cluster]
  lassign $point left bottom
  set x $left
  set y $bottom

  # Place the cells
  foreach {role master} $cluster_cells {
    make_instance ${prefix}_$role $master
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$x + $width > $left + $cluster_width} {
      set x $left
      incr y $row_height
    }
    place_inst -name ${prefix}_$role -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x $width
  }

  # Tie the inputs low
  # Each tie drives at most eight inputs, the kit's fanout limit.
  set inputs [lsort [lmap pin [get_pins -of_objects [get_cells ${prefix}_*] -filter "direction == input"] {
    get_full_name $pin
  }]]
  set tie_width [[[ord::get_db] findMaster $tie_master] getWidth]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie ${prefix}_tie_[expr {$first / $tie_fanout}]
    set net ${prefix}_low_[expr {$first / $tie_fanout}]
    make_net $net
    make_instance $tie $tie_master
    connect_pin $net $tie/L_LO
    foreach pin [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      connect_pin $net $pin
    }
    if {$x + $tie_width > $left + $cluster_width} {
      set x $left
      incr y $row_height
    }
    place_inst -name $tie -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x $tie_width
  }

  # Route each output to a diode
  # A metal-only fix routes its nets with every other wire held, and an open
  # output that other wires cover has no access point: 46 of 1,100 had none
  # on layout L41. Each output therefore drives an antenna diode beside it,
  # so that routing keeps a way out of every output pin. A fix moves the
  # output and its diode onto the new net together.
  set diode_width [[[ord::get_db] findMaster $diode_master] getWidth]
  foreach {role master} $cluster_cells {
    set output [get_pins -of_objects [get_cells ${prefix}_$role] -filter "direction == output"]
    if {[llength $output] != 1} {
      utl::error FLW 972 "Spare cell ${prefix}_$role has [llength $output] outputs, not one."
    }
    set net ${prefix}_${role}_out
    make_net $net
    connect_pin $net [get_full_name $output]
    make_instance ${prefix}_${role}_diode $diode_master
    connect_pin $net ${prefix}_${role}_diode/A
    if {$x + $diode_width > $left + $cluster_width} {
      set x $left
      incr y $row_height
    }
    place_inst -name ${prefix}_${role}_diode -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x $diode_width
  }
  incr cluster
}

# Keep the spares
# The flops stay free, because the tree builder stops on a register that is
# marked dont_touch. With clock, data, scan input, scan enable and reset tied
# low they hold 0 and belong to no clock tree or scan chain.
set_dont_touch [get_cells spare_* -filter "ref_name != $flop_master"]
set_dont_touch [get_nets spare_*]
puts "spares: [llength [get_cells spare_*]] cells, [llength [get_cells spare_*_tie_*]] of them ties,\
  [llength [get_cells spare_*_diode]] diodes, [llength [get_cells spare_* -filter "ref_name == $flop_master"]] flops"
