# Spliced ECO layout into the flow's database

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/metal_spliced.def

# Write the stage that the final report starts from
write_db $::env(RESULTS_DIR)/6_1_fill.odb
