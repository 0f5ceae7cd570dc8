# Layout picture of a placed or routed level, from BSU_DEF with BSU_LEFS to BSU_PNG

foreach lef $::env(BSU_LEFS) {
  read_lef $lef
}
read_def $::env(BSU_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::fit
save_image -width 900 $::env(BSU_PNG)
