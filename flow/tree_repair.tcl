# After the trees: taps balanced, scan_clk matched, port budgets, timing repair

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement

# A held cell in front of a pin, on a held net, and itself held
proc delay_before {pin cell name offset} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set box [$inst getBBox]
  [$iterm getNet] setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] + $offset}]] \
    -buffer_name $name -net_name $name
  set net [$iterm getNet]
  $net setDoNotTouch 1
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      [$other getInst] setDoNotTouch 1
      [[[$other getInst] findITerm A] getNet] setDoNotTouch 1
    }
  }
}

# Tap balance on estimated wires
# Routing moves the arrivals, so global routing and the routed repair balance
# the taps again on their own wires, adding delay only.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  if {![insert_pads [early_tap_pads slow 0.15]]} {
    break
  }
}
estimate_parasitics -placement
trim_tree slow 0.06

# Port budgets follow the trees
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)

# scan_clk into the controllers
# In shift mode the registers on the scan port paths of both domains must see
# scan_clk within 2% of its period of each other. Delay cells go in front of
# the mux of the domain whose chain ends see scan_clk first, until the two are
# within half a cell at the slow corner. A delay buffer of 0.9 ns at ss went
# past the other domain and back in run 9, so the cells are small buffers.
set end_pins [chain_end_pins $::env(RESULTS_DIR)/scan_chains.txt]
set delay_cell sky130_fd_sc_hd__clkbuf_2
set muxes [dict create]
foreach {domain clock} {smp clk_smp sys clk_sys} {
  dict set muxes $domain [lindex [split [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]] /] 0]
}
set delays 0
set step 0.25
while {$delays < 12} {
  set smp [mean_arrival smp_shift slow [dict get $end_pins clk_smp]]
  set sys [mean_arrival sys_shift slow [dict get $end_pins clk_sys]]
  puts [format "scan_clk at the chain ends, slow: clk_smp %.3f ns, clk_sys %.3f ns, %d delay cells" $smp $sys $delays]
  if {abs($smp - $sys) < $step / 2} {
    break
  }
  set early [expr {$smp < $sys ? "smp" : "sys"}]
  set before [expr {$early eq "smp" ? $smp : $sys}]
  incr delays
  delay_before [dict get $muxes $early]/A1 $delay_cell scan_clk_delay_$early [expr {3.0 * $delays}]
  estimate_parasitics -placement
  set step [expr {[mean_arrival ${early}_shift slow [dict get $end_pins clk_$early]] - $before}]
}
global_connect

# Budgets again, on the final trees
source $::env(CLOCK_TREE_SDC)

# Setup and hold at both corners
repair_timing_helper
split_scan_enable_nets 50 32

# Legalisation with a site of room on both sides of every cell
# Global routing overflowed by single tracks where cells stood packed at the
# edges of the zones and above the SRAM faces; the room spreads such spots.
set_placement_padding -global -left 1 -right 1
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement
estimate_parasitics -placement
