source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# macros, cells and signal routing, without the supply straps and fill that would hide them
set options {}
foreach control {Layers/M8 Layers/M9 Layers/V8 Layers/V9 Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(LAYOUT_WIDTH) {*}$options $::env(LAYOUT_IMAGE)
