read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Macros, cells, regions and blockages, without wires and the grid, at a
# scale that keeps the file small.
set options {}
foreach {control visible} {
  "Layers/*" false "Nets/*" false "Instances/*" true "Instances/Physical/*" false
  "Misc/Regions" true "Blockages/*" true
} {
  lappend options -display_option [list $control $visible]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
