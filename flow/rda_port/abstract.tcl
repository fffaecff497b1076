read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_db $::env(DESIGN_DB)

# ABSTRACT
# Pins, supply straps and obstructions of every layer up to the partition's
# top layer, for the top's floorplan and routing.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rda_port.lef
