# Metal-only ECO on the routed layout

set table_path $::env(ECO_TABLE)
set base_def $::env(ECO_BASE_DEF)

# Read the routed base layout
# The session starts from the DEF, since the spare cells' connections and
# every wire must be taken exactly as the base layout has them.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $base_def
set block [ord::get_db_block]

# Read the gate table
# Each row moves one pin from the net it leaves to the net it joins. An
# output pin of a spare leaves no net. A generated table names its
# generator in comment lines above the header.
set stream [open $table_path]
set header "#"
while {[string match "#*" $header] && [gets $stream header] >= 0} {}
if {![string match "instance,pin,leaves,joins,*" $header]} {
  utl::error FLW 980 "$table_path does not start with the columns instance,pin,leaves,joins."
}
set rows {}
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] < 5} {
    utl::error FLW 981 "$table_path: row without a reason: $line"
  }
  lappend rows [lrange $fields 0 3]
}
close $stream
puts "eco_route: [llength $rows] pins in $table_path"

# Move the pins
set changed [dict create]
set created 0
foreach row $rows {
  lassign $row instance_name pin_name leaves joins
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    utl::error FLW 982 "No instance $instance_name."
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "No pin $pin_name on $instance_name."
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]
  if {$current_name ne $leaves} {
    utl::error FLW 984 "$instance_name/$pin_name is on '$current_name', not on '$leaves' as the table says."
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    dict set changed $leaves 1
  }
  set net [$block findNet $joins]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $joins]
    incr created
  }
  $iterm connect $net
  dict set changed $joins 1
}
puts "eco_route: [dict size $changed] nets change, $created of them new"

# Check the fanout of every changed net
# The kit's Liberty limits every net to eight loads, clock nets too.
dict for {name unused} $changed {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
    }
  }
  if {$loads > 8} {
    utl::error FLW 985 "Net $name has $loads loads, more than eight."
  }
}

# Keep the connected layout for the splice
write_def $::env(RESULTS_DIR)/metal_connected.def

# Hold every other net as special wiring
# The router moves neighbouring wires and clock trunks in an incremental
# route whatever their wire type, so each net that the ECO does not touch
# becomes special, with its segments and vias as special shapes. The
# changed nets lose their wires and are routed again whole.
set held 0
set held_nets {}
set shapes 0
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco_route: $held nets held as $shapes special shapes"

# Route the changed nets
source [file dirname $::env(DESIGN_CONFIG)]/fastroute.tcl
global_route -guide_file $::env(RESULTS_DIR)/metal_route.guide -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt \
  -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/metal_antenna.log

# Write the routed nets for the splice
# The held nets are written without wires. Their wires stay those of the
# base layout, and some of their patches are no valid special wires.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(RESULTS_DIR)/metal_routed.def
set stream [open $::env(RESULTS_DIR)/metal_nets.txt w]
puts $stream [join [lsort [dict keys $changed]] \n]
close $stream
