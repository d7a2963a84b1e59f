# Placed design

# Free the pre-placed read registers
# Later repairs may then size and move them. The memories and the clock
# gates stay fixed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Write the placement as DEF
# Other tools cannot read this database, so the DEF is the placement's
# hand-over format.
write_def $::env(RESULTS_DIR)/3_place.def
