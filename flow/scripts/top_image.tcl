read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PORT_LEF)
read_def $::env(TOP_BUILD)/3_place.def

# Supply wires would hide the cells and partitions.
save_image -resolution 0.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(TOP_BUILD)/3_place.png]
