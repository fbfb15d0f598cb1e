# Port arcs that the view is held to
# Each probe names a port, its direction and the clock of its registers. Both
# sessions time it alone against that clock, with no uncertainty and 20 fF on
# outputs, so that the figures are the arcs themselves: setup and hold at an
# input, late and early clock to output at an output, all from the clock pin.
set probes {
  {host_tx_ready input clk_sys}
  {host_rx_valid input clk_sys}
  {smp_i[0] input clk_smp}
  {host_tx_valid output clk_sys}
  {host_rx_ready output clk_sys}
  {scan_out[0] output clk_smp}
  {scan_out[15] output clk_sys}
}

proc probe_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    error "no path $args"
  }
  get_property [lindex $paths 0] slack
}

set_clock_uncertainty 0 [all_clocks]
set figures [open $::env(HANDOFF_ARC_FIGURES) w]
foreach probe $probes {
  lassign $probe name direction clock
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
    set late [expr {$period - [probe_slack -from $port -path_delay max]}]
    set early [expr {-[probe_slack -from $port -path_delay min]}]
    puts $figures [format "%s setup %s %.4f" $name $clock $late]
    puts $figures [format "%s hold %s %.4f" $name $clock $early]
  } else {
    set_load 0.020 $port
    set_output_delay 0 -clock $clock $port
    set late [expr {$period - [probe_slack -to $port -path_delay max]}]
    set early [probe_slack -to $port -path_delay min]
    puts $figures [format "%s late %s %.4f" $name $clock $late]
    puts $figures [format "%s early %s %.4f" $name $clock $early]
  }
}
close $figures
