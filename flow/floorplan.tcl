# Strip outline, held to its targets before anything is placed

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set die_mm2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]] / 1e6}]

# Utilization of cells and macros
set cell_um2 0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}
set utilization [expr {100.0 * ($cell_um2 + $macro_um2) / ($core_width * $core_height)}]

puts [format "Core %.2f x %.2f um (%.3f:1), die %.3f mm2" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_mm2]
puts [format "Cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cell_um2 $macro_um2 $utilization]

# Limits
if {abs($utilization - $::env(UTILIZATION_TARGET)) > 1.0} {
  error [format "utilization %.2f%% is more than a point off %s%%" $utilization $::env(UTILIZATION_TARGET)]
}
if {abs($core_width / $core_height - 4.0) > 0.04} {
  error [format "core is %.3f:1, not a 4:1 strip" [expr {$core_width / $core_height}]]
}
if {$die_mm2 >= 7.0} {
  error [format "die of %.3f mm2 is not under 7 mm2" $die_mm2]
}
