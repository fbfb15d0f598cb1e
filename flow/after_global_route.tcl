# After global routing: taps balanced, room at the edges over capacity, then antenna repair

source [file join [file dirname [info script]] clock_arrival.tcl]

# Tap balance on the global routes
# The taps were balanced on estimated wires. The routes lengthen some arms more
# than others, so the early taps get more delay, measured at ss on the routes.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set pads [early_tap_pads slow 0.15]
  if {![llength $pads]} {
    break
  }
  global_route -start_incremental
  insert_pads $pads
  detailed_placement
  set report $::env(REPORTS_DIR)/congestion_tap_balance_$round.rpt
  global_route -end_incremental -congestion_report_file $report
}

# Tree trim on the global routes (flow/clock_arrival.tcl)
estimate_parasitics -global_routing
global_route -start_incremental
if {[trim_tree slow 0.04]} {
  detailed_placement
}
set report $::env(REPORTS_DIR)/congestion_tree_trim.rpt
global_route -end_incremental -congestion_report_file $report

# Spreading
# The routes of the step can leave single tracks over capacity where cells
# stand packed. The cells within 7 um of each such gcell edge get two sites of
# room on either side and are legalised again, and the design is routed anew,
# until the router writes no congestion report or after twelve rounds. A full
# route, not an incremental one: incremental routes after legalising left ten
# times the overflow.
set block [ord::get_db_block]
set margin 7.0
for {set round 1} {$round <= 12 && [file exists $report]} {incr round} {
  set stream [open $report]
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $stream]] {
    lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
      ord::microns_to_dbu $value
    }]
  }
  close $stream
  set crowded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  puts "Round $round: [llength $boxes] gcell edges over capacity, [llength $crowded] cells get room"
  set_placement_padding -instances [get_cells $crowded] -left 2 -right 2
  detailed_placement
  set report $::env(REPORTS_DIR)/congestion_spread_$round.rpt
  log_cmd global_route -congestion_iterations 30 -congestion_report_file $report
}

# Antennas
# A margin of 30% below the allowed ratios, so that the detailed routes, which
# differ a little from the guides, still pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
