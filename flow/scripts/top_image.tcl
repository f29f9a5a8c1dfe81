read_lef $::env(TOP_TECH_LEF)
foreach lef $::env(TOP_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TOP_PORT_LEF)
read_def $::env(IMAGE_DEF)

# Supply wires and fill would hide the cells, the wires and the partitions.
save_image -resolution 0.7 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $::env(IMAGE_PNG)]
