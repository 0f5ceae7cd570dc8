# Layout picture of a placed or routed level, from BSU_DEF with BSU_LEFS to BSU_PNG

foreach lef $::env(BSU_LEFS) {
  read_lef $lef
}
read_def $::env(BSU_DEF)

# Macros, cells and pins only
# The display controls work only inside the GUI, so the view is set in a script that the GUI runs.
# The supply rails and straps would cover the cells, so every net is hidden, and the tap and
# end-cap cells with them.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1200 $::env(BSU_PNG)
} false
