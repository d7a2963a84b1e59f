# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set stage 3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set pixels 1600
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
read_def $::env(RESULTS_DIR)/$stage.def

# Drop the supply wires from this session
# The grid would hide the cells, and the display controls need a window,
# which this batch session does not have. Nothing is written back.
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Save the picture at the asked height
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / double($pixels)}] $::env(REPORTS_DIR)/$stage.png
puts "picture: $::env(REPORTS_DIR)/$stage.png"
