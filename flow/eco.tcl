# Repair on the routed layout

# The routed wires differ from the estimates that repair used before routing,
# and a few pins end over the slew limit or paths short of their slack. One
# round of repair runs on the extracted layout with the flow's constraints;
# only the nets of new, resized or moved cells lose their wires and are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair.tcl]
set ::clock_tree_built 1
load_design 5_2_detail_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] cell_padding.tcl]
set_propagated_clock [all_clocks]

# Repair aims at 0.45 ns of slew where the SDC allows 0.5 ns. Sign-off's own
# extraction read up to 6 ps more than this stage's on eight pins that the
# stage had left just under the limit (run 15).
set_max_transition 0.45 [current_design]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_summary "Before repair (extracted)"

# Tap balance on the routed wires
source [file join [file dirname [info script]] clock_arrival.tcl]
# Only taps behind a delay cell take one more here, so that no trunk net is
# routed again: the far clk_smp branch, routed again around four new cells,
# came out 0.28 pF and 0.6 ns with 0.44 ns of slew (run 20).
for {set round 1} {$round <= 2} {incr round} {
  set pads {}
  foreach pad [early_tap_pads slow 0.15] {
    set net [[[lindex $pad 0] findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *_pad_* [[$iterm getInst] getName]]} {
        lappend pads $pad
      }
    }
  }
  if {![llength $pads]} {
    break
  }
  set before [eco_cells]
  global_route -start_incremental
  insert_pads $pads
  eco_route $before
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  eco_summary "After tap balance round $round (extracted)"
}

# Tree trim on the routed wires (flow/clock_arrival.tcl): first-level and
# leaf buffers, and tap buffers behind a delay cell
set before [eco_cells]
global_route -start_incremental
if {[trim_tree slow 0.01 1]} {
  eco_route $before
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  eco_summary "After tree trim (extracted)"
} else {
  global_route -end_incremental
}

# Metal fill comes after this stage and adds coupling: on the first layout
# repaired here, the worst input path read +0.24 ns in this stage and -0.07 ns
# after fill, so setup keeps 0.4 ns in hand. The repair changes only the
# cells of failing paths, and moves and shrinks none, so that few wires need
# routing again. Buffers that a round adds are sized on estimated wires and
# came out up to 1.5 times the estimated slew once routed, so each further
# round sees the last one's routed. A slew aim 40% under the limit instead
# added 5,000 cells and cost 0.7 ns of setup.
# The reset and scan_en lines are held while the layout is built. Here their
# nets may take a repair buffer where a rerouted wire misses the slew limit,
# as a reset tap did by 0.06 ns in run 13. The reset pins' own lines stay
# held but for a net that misses the slew limit: all freed, they took two to
# four buffers on each 650 um stage, none for a slew miss, and the joint
# reset's release from rst_smp_n missed its one-period bound by 0.10 ns.
# The scan enable tree and the mux selects stay held alike: freed, the
# tree took a chain of three repair buffers on a spine branch (run 24).
with_output_to_variable violators {report_check_types -max_slew -violators}
set slow_nets {}
foreach {match pin} [regexp -all -line -inline {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
  set found [get_pins -quiet $pin]
  if {[llength $found]} {
    lappend slow_nets [get_full_name [get_nets -of_objects $found]]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"
      && (![regexp {^rst_(smp|sys)_n(_line_\d+)?$|^scan_en_(spine|tap|node|group|leaf)_|^scan_select_} [$net getName]]
          || [$net getName] in $slow_nets)} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
}

# Rounds go on until the extracted layout has setup in hand, no hold miss and
# no slew or capacitance miss, at most eight. A fixed third round once undid
# the first two: a rerouted net took a detour behind a small buffer and missed
# setup by 0.8 ns (run 10). Slew misses took five rounds to clear in run 12.
set round 0
while {1} {
  incr round
  set before [eco_cells]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.4 -hold -hold_margin 0.03 -few_cells -skip_cell_moves -skip_size_down
  eco_route $before
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  eco_summary "After repair round $round (extracted)"
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $round $setup $hold $misses]
  if {($setup >= 0.2 && $hold >= 0.0 && $misses == 0) || $round == 8} {
    break
  }
}

log_cmd write_db $::env(RESULTS_DIR)/5_2_eco.odb
