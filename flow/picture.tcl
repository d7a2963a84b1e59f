# Placement picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# Drop the supply wires from this session
# The grid would hide the cells, and the display controls need a window,
# which this batch session does not have. Nothing is written back.
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Save the picture at about 1,600 pixels high
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 1600.0}] $::env(REPORTS_DIR)/3_place.png
puts "picture: $::env(REPORTS_DIR)/3_place.png"
