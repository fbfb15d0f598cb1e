# After the trees: taps evened out, scan_clk matched, port budgets, timing repair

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

# A held cell right behind an instance's output, on held nets
proc delay_after {inst cell name} {
  set output [$inst findITerm X]
  set net [$output getNet]
  set box [$inst getBBox]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name $name -net_name $name
  $inst setDoNotTouch $held
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    [$iterm getInst] setDoNotTouch 1
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin isOutputSignal]} {
        [$pin getNet] setDoNotTouch 1
      }
    }
  }
  [$output getNet] setDoNotTouch 1
}

# Tap balance
# The local trees differ in depth and span. Each tap that is early against
# the latest of its domain, at the slow corner, gets buffers behind its tap
# buffer until it is within half a buffer's delay. In front of the tap
# buffer, on the slow edge of a long trunk stage, a pad took 0.49 ns once
# routed against 0.2 ns estimated here (run 10), and the padded taps came
# last.
set pad_cell sky130_fd_sc_hd__clkbuf_16
dict for {clock entries} [tap_buffers] {
  set samples [dict create]
  set means [dict create]
  dict for {tap inst} $entries {
    set pins [tree_sinks [[$inst findITerm X] getNet]]
    set sample {}
    for {set i 0} {$i < [llength $pins]} {incr i [expr {max(1, [llength $pins] / 64)}]} {
      lappend sample [lindex $pins $i]
    }
    dict set samples $tap $sample
    dict set means $tap [mean_arrival $clock slow $sample]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {tap inst} $entries {
    set pads 0
    set step 0.2
    while {$pads < 16 && $latest - [dict get $means $tap] > $step / 2} {
      incr pads
      delay_after $inst $pad_cell ${clock}_balance_${tap}
      estimate_parasitics -placement
      set mean [mean_arrival $clock slow [dict get $samples $tap]]
      set step [expr {$mean - [dict get $means $tap]}]
      dict set means $tap $mean
    }
    puts [format "%-8s tap %-9s %.3f ns at the slow corner, %d balance buffers" $clock $tap [dict get $means $tap] $pads]
  }
}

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
