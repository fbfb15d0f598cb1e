# Repair rounds on a routed layout: shared steps

proc eco_summary {label} {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# Place and master of every cell, to find what a repair changed
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# After the edits: legal places, supplies, and new wires for the nets of new,
# resized or moved cells only
proc eco_route {before} {
  detailed_placement
  check_placement -verbose
  global_connect

  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  set rerouted 0
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "Cells new, resized or moved: $changed; nets rerouted $rerouted of [dict size $touched] touched"
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  detailed_route {*}$route_args

  # Rerouted long nets can break the antenna rules again
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
