# Pictures of the placed design: cells, density and global route overflow

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# The overflow is the one that place_report.tcl found: its congestion report
# becomes a set of markers, one for each gcell edge over capacity.
set overflow [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Global route overflow" \
  $::env(REPORTS_DIR)/3_place_congestion.rpt]
puts "Overflow markers: [$overflow getMarkerCount]"

proc save_pictures {overflow} {
  set pictures [file join $::env(REPORTS_DIR) place]
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.5 ${pictures}_cells.png

  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution 2.5 ${pictures}_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::select_marker_category $overflow
  save_image -resolution 2.5 ${pictures}_congestion.png
}

# The heat map needs the GUI, which runs the procedure and returns.
gui::show "save_pictures $overflow" false
