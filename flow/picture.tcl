source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_INPUT)

# fill and the mesh above M7 hide the cells and signal wires, so both stay out of the picture
set hidden {}
foreach control {{Instances/Physical/Fill cell} Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $flow_out/layout.png
