# Picture of a partition DEF: openroad -exit flow/scripts/port_image.tcl, with
# IMAGE_DEF, IMAGE_PNG and optionally IMAGE_WIDTH (pixels) in the environment.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# Cells, SRAMs, pins and blockages; the supply grid and rails would hide them.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2} {
  lappend hidden -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1200}]
save_image -width $width {*}$hidden $::env(IMAGE_PNG)
