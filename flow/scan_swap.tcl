# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizers
# Their flops stay plain, so that no chain passes through a stage that must
# feed only the next stage.
set sync_file $::env(OBJECTS_DIR)/sync_instances.txt
if {![file exists $sync_file]} {
  utl::error FLW 910 "The synchronizer list $sync_file is missing."
}
set synchronizers {}
set stream [open $sync_file]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} {
    lappend synchronizers [lindex $line 0]
  }
}
close $stream

# Collect the flops to swap
# Flat names join levels with a dot, hierarchical ones with a slash.
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  set path [string map {/ .} $name]
  set in_sync 0
  foreach prefix $synchronizers {
    if {[string first "$prefix." $path] == 0} {
      set in_sync 1
      break
    }
  }
  if {$in_sync} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$master getName] ($name)."
  }
  lappend swaps $inst $twin
}

# Replace each flop by its twin
# The twin has two more pins, so odb cannot swap the master in place. A new
# instance takes the old name and every connection.
foreach {inst twin} $swaps {
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
}

puts "scan_swap: [expr {[llength $swaps] / 2}] flops swapped, [llength $kept] synchronizer flops kept plain"
