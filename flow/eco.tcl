# Repair on the routed layout

# The routed wires differ from the estimates that repair used before routing,
# and a few pins end over the slew limit or paths short of their slack. One
# round of repair runs on the extracted layout; only the nets of new, resized
# or moved cells lose their wires and are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_detail_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] cell_padding.tcl]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc eco_summary {label} {
  puts "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators
}
eco_summary "Before repair (extracted)"

# Cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Nets of new, resized and moved cells
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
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

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_summary "After repair (extracted)"

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
