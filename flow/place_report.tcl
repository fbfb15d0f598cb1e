# Placed design: timing per clock, global route estimate and the DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set reports $::env(REPORTS_DIR)

# Slacks of an endpoint report
proc endpoint_slacks {file} {
  set slacks {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {\s(-?\d+\.\d+)\s*(\(VIOLATED\)|\(MET\))?\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  close $stream
  return $slacks
}

# Worst slack, met or not, and the sum of the negative ones
proc clock_slack {clock corner file} {
  report_checks -path_group $clock -corner $corner -path_delay max -group_path_count 1 -format end > $file
  set worst [lindex [endpoint_slacks $file] 0]
  report_checks -path_group $clock -corner $corner -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -format end > $file
  list $worst [tcl::mathop::+ 0.0 {*}[endpoint_slacks $file]]
}

proc report_clock_slacks {stage} {
  set summary {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock slow $::env(REPORTS_DIR)/3_${stage}_$clock.end.rpt] worst total
    if {$worst eq ""} {
      lappend summary [format "%-8s %-11s no timed paths" $stage $clock]
    } else {
      lappend summary [format "%-8s %-11s worst slack %8.3f ns  TNS %10.3f ns" $stage $clock $worst $total]
    }
  }
  return $summary
}

proc report_worst_paths {stage} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -corner slow -path_delay max -group_path_count 5 \
      -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/3_${stage}_$clock.paths.rpt
  }
}

# Timing at placement
estimate_parasitics -placement
set summary [report_clock_slacks placed]
report_worst_paths placed

# Global route estimate
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt -verbose

# The router writes the report only where edges overflow. With the clock pins
# level with the trunks none did (run 14), and the pictures read an empty one.
if {![file exists $reports/3_place_congestion.rpt]} {
  close [open $reports/3_place_congestion.rpt w]
}
estimate_parasitics -global_routing
lappend summary {*}[report_clock_slacks routed]
report_worst_paths routed

report_design_area
set stream [open $reports/3_place_timing.txt w]
foreach line $summary {
  puts $line
  puts $stream $line
}
close $stream

# The DEF comes last: the step is done when it exists.
write_def $::env(RESULTS_DIR)/3_place.def
