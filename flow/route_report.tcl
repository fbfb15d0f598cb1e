# Global routes: slack at both corners on their parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set stream [open $::env(REPORTS_DIR)/5_global_route_slack.rpt.part w]
foreach line [slack_lines] {
  puts $line
  puts $stream $line
}
close $stream
file rename -force $::env(REPORTS_DIR)/5_global_route_slack.rpt.part $::env(REPORTS_DIR)/5_global_route_slack.rpt
