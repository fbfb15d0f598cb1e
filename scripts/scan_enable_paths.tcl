# scan_en against scan_clk at the mux selects and the scan enables, in shift mode

source [file join [file dirname [info script]] load_layout.tcl]

# Delays from a change at the pin
set_input_delay -clock scan_clk 0.0 [get_ports scan_en]

proc arrivals {pins kind} {
  set early Inf
  set late -Inf
  foreach pin $pins {
    foreach edge {rise fall} {
      set min [get_property $pin arrival_min_$edge]
      set max [get_property $pin arrival_max_$edge]
      if {$min eq "" || $max eq "" || $min == 1e30 || $max == -1e30} {
        error "no $edge arrival at [get_full_name $pin]"
      }
      if {$kind eq "clock" && $edge eq "fall"} {
        continue
      }
      set early [expr {min($early, $min)}]
      set late [expr {max($late, $max)}]
    }
  }
  list $early $late
}

set lines {}
foreach mux {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell} {
  set clock_pin [get_pins $mux/A1]
  lappend lines [format "%s %s scan_clk_rise %.3f %.3f" $corner $mux \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise]]
  lappend lines [format "%s %s scan_clk_fall %.3f %.3f" $corner $mux \
    [expr {[get_property $clock_pin arrival_min_fall] - 20.0}] [expr {[get_property $clock_pin arrival_max_fall] - 20.0}]]
  lassign [arrivals [get_pins $mux/S] data] early late
  lappend lines [format "%s %s scan_en %.3f %.3f" $corner $mux $early $late]
}

set enables [get_pins */SCE]
if {![llength $enables]} {
  error "no scan enable pins"
}
lassign [arrivals $enables data] early late
lappend lines [format "%s scan_enables scan_en %.3f %.3f %d" $corner $early $late [llength $enables]]
set clocks [get_pins -of_objects [get_cells -of_objects $enables] -filter "name == CLK"]
lassign [arrivals $clocks clock] early late
lappend lines [format "%s scan_enables scan_clk_rise %.3f %.3f %d" $corner $early $late [llength $clocks]]

# Scan enables with the least margin
# A flop's lead is the latest change of scan_en at its SCE less the earliest
# scan_clk rise at its CLK, both from the pins. The timer's lead adds the
# setup time and the clock uncertainty. The flops of the largest leads go to
# the controller simulation, which probes their SCE and CLK pins.
set flop_count 8
set flops {}
foreach pin $enables {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
  if {$clocks ne "scan_clk"} {
    error "[get_full_name $clock_pin] is clocked by {$clocks}, expected scan_clk alone"
  }
  lassign [arrivals $pin data] - late
  lassign [arrivals $clock_pin clock] early -
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) >= 1e29} {
    error "no setup slack at [get_full_name $pin]"
  }
  lappend flops [list [get_full_name $cell] $late $early [expr {$late - $early}] [expr {-$slack}]]
}
set flops [lsort -real -decreasing -index 3 [lsort -index 0 $flops]]
set flops [lrange $flops 0 [expr {$flop_count - 1}]]

# The list spells each name as the netlist does.
set stream [open $::env(CHECK_FLOPS) w]
foreach flop $flops {
  lassign $flop name late early lead timer_lead
  lappend lines [format "%s scan_enable_flop %s %.3f %.3f %.3f %.3f" $corner $name $late $early $lead $timer_lead]
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    set name "\\$name"
  }
  puts $stream $name
}
close $stream

set stream [open $::env(CHECK_FIGURES) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
