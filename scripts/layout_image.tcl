source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
gui::set_display_controls "*" visible true
save_image -resolution 0.1 $::env(LAYOUT_IMAGE)
