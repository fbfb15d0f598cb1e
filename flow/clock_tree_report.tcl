# Clock trees: latency by tap, skew, scan_clk and slack at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
set stream [open $::env(REPORTS_DIR)/4_clock_tree.rpt.part w]

proc report {stream text} {
  puts $text
  puts $stream $text
}

# Latency at each corner, over the registers of each tap
report $stream "Latency by tap (ns): min, mean and max over its registers"
dict for {clock entries} [tap_buffers] {
  dict for {tap inst} $entries {
    set pins [tree_sinks [[$inst findITerm X] getNet]]
    set line [format "%-8s %-9s %6d" $clock $tap [llength $pins]]
    foreach corner {slow fast} {
      set values [lmap pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          continue
        }
        expr {($early + $late) / 2}
      }]
      append line [format "   %s %.3f %.3f %.3f" $corner [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    report $stream $line
  }
}

foreach corner {slow fast} {
  with_output_to_variable text {report_clock_skew -corner $corner -digits 3}
  report $stream "\nSkew, $corner\n$text"
}

# scan_clk at the chain ends of both domains
set end_pins [chain_end_pins $::env(RESULTS_DIR)/scan_chains.txt]
foreach corner {slow fast} {
  set smp [mean_arrival smp_shift $corner [dict get $end_pins clk_smp]]
  set sys [mean_arrival sys_shift $corner [dict get $end_pins clk_sys]]
  report $stream [format "scan_clk at the chain ends, %s: clk_smp %.3f ns, clk_sys %.3f ns" $corner $smp $sys]
}

# scan_en, at most 50 pins a net
report $stream [check_scan_enable_tree 50]

# Slack
foreach line [slack_lines] {
  report $stream $line
}
close $stream
file rename -force $::env(REPORTS_DIR)/4_clock_tree.rpt.part $::env(REPORTS_DIR)/4_clock_tree.rpt
