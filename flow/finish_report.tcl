# Finished layout: slack at both corners on extracted parasitics, router DRC and antennas

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set lines [slack_lines]

# Router DRC markers left in the last report
set drc 0
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc
  }
}
close $stream
lappend lines "router DRC violations: $drc"

with_output_to_variable text {check_antennas}
lappend lines [string trim $text]

set stream [open $::env(REPORTS_DIR)/6_finish_summary.rpt.part w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
file rename -force $::env(REPORTS_DIR)/6_finish_summary.rpt.part $::env(REPORTS_DIR)/6_finish_summary.rpt
