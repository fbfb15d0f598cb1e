# Picture of the routed layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

proc save_picture {} {
  gui::fit
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 2.5 $::env(REPORTS_DIR)/final.png
}

# The picture needs the GUI, which runs the procedure and returns.
gui::show save_picture false
