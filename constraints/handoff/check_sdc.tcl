# One hand-off SDC read alone on the block's netlist

set corner_libs {ss ss_100C_1v60 ff ff_n40C_1v95}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(CHECK_SRAM_VIEWS)/$sram.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design uqrx

# A file that the SDC sources stops the read.
rename ::source ::check_source
proc ::source {path args} {
  puts "check: the SDC sources $path"
  error "the SDC sources $path"
}

puts "check: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check: read_sdc stopped: $message"
}
puts "check: read"

puts "check: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "check: setup"
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks

# Select checks
# Only a shift-mode file gets parasitics. They are read after the SDC, so that
# the read's messages stay apart from theirs.
proc select_figures {text} {
  lassign {none none none none none} startpoint role slack delay launch
  set edges {}
  foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> startpoint
    regexp {data check (setup|hold) time$} $line -> role
    regexp {^\s*(\S+)\s+(\S+)\s+[v^]\s+input external delay$} $line -> delay launch
    regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)$} $line -> slack
    if {[regexp {^\s*\S+\s+(\S+)\s+clock scan_clk \((rise|fall) edge\)$} $line -> time edge]} {
      lappend edges $edge $time
    }
  }
  # The launch edge comes first and the capture edge second.
  if {[llength $edges] != 4} {
    set edges {none none none none}
  }
  lassign $edges launch_edge launch_clock capture_edge capture
  return "startpoint $startpoint check $role slack $slack launch $launch_edge $launch_clock delay $delay\
    at $launch capture $capture_edge $capture"
}

if {[info exists ::env(CHECK_SPEF)]} {
  puts "check: spef $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
  puts "check: spef_read"

  puts "check: selects"
  set scan_clk [get_clocks scan_clk]
  set waveform [lmap edge [$scan_clk waveform] {format %.3f [sta::time_sta_ui $edge]}]
  puts "check: scan_clk period [format %.3f [get_property $scan_clk period]] waveform $waveform"

  set reports [open $::env(CHECK_REPORTS) w]
  foreach mux {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell} {
    foreach {side delay_type} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -to [get_pins $mux/S] -path_delay $delay_type -format full -digits 3
      set text [sta::redirect_string_end]
      puts $reports $text
      puts "check: select $mux $side [select_figures $text]"
    }
  }
  close $reports
  puts "check: selects_end"
}
puts "check: end"
