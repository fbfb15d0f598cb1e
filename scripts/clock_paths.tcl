# Latest clock path of each domain, stage by stage

source scripts/load_layout.tcl
source scripts/clock_procs.tcl

# Routed length of a net by layer, in um
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "unrouted"
  }
  set lengths [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set dx [$shape getDX]
    set dy [$shape getDY]
    set length [expr {max($dx, $dy) - min($dx, $dy)}]
    dict incr lengths [[$shape getTechLayer] getName] $length
  }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts [format "%s %.0f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]]
  }
  join $parts ", "
}

# A timed data pin of a register, whose path report shows its clock path
proc timed_pin {inst} {
  foreach name {D SCD SCE RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin "[$inst getName]/$name"
    with_output_to_variable text {report_checks -to [get_pins $pin] -path_delay min -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 3}
    if {[string match "*slack*" $text] && [llength [regexp -all -inline {clock \S+ \(rise edge\)} $text]] >= 2} {
      return $text
    }
  }
  error "no timed path ends at [$inst getName]"
}

# Stages of the capture clock path in a path report
# A driver line carries fanout, load, slew, delay and time; the input line
# that follows it carries the wire delay.
proc clock_stages {text} {
  set lines [split $text \n]
  set start [lsearch -all -regexp $lines {clock \S+ \(rise edge\)}]
  if {[llength $start] < 2} {
    error "no capture clock path in the report"
  }
  set stages {}
  set previous_time 0.0
  set driver {}
  foreach line [lrange $lines [lindex $start 1]+1 end] {
    if {[string match "*clock uncertainty*" $line] || [string match "*library hold*" $line]
        || [string match "*clock reconvergence*" $line]} {
      break
    }
    if {[regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\(in\)} $line \
           -> fanout load slew delay time pin]} {
      set driver [list $pin port $fanout $load $slew $delay $time]
    } elseif {[regexp {^\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
           -> fanout load slew delay time pin cell]} {
      set driver [list $pin $cell $fanout $load $slew $delay $time]
    } elseif {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line \
           -> slew delay time pin cell]} {
      if {[llength $driver]} {
        lappend stages [concat $driver [list $delay]]
        set driver {}
      }
      set sink [list $pin $cell $time]
    } elseif {[string match "*clock source latency*" $line] || [string match "*clock network delay*" $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the clock path: $line"
    }
  }
  list $stages $sink
}

set out [open $::env(CHECK_FIGURES) w]
puts $out "database $layout_db"
puts $out "mode $mode, corner $corner, parasitics $parasitics"
puts $out "Stage delays are late ones, from the clock path of a hold check at the register, and the latest register"
puts $out "is the one of latest late arrival, which the insertion check takes."

set domains [dict create clk_smp u_occ_smp.u_mux.u_cell clk_sys u_occ_sys.u_mux.u_cell]
dict for {domain mux} $domains {
  set registers {}
  foreach pin [tree_registers $block $mux] {
    set found [arrival $pin]
    if {[llength $found]} {
      lappend registers [list [lindex $found 2] $pin]
    }
  }
  if {![llength $registers]} {
    error "no clocked register in $domain"
  }

  # The latest register whose clock path a hold check shows. A synchronizer's
  # first stage has none, since its data and reset inputs are cut for hold.
  set skipped {}
  set report ""
  foreach entry [lrange [lsort -real -decreasing -index 0 $registers] 0 19] {
    lassign $entry latest_time latest
    set inst [$block findInst [string range $latest 0 [string last / $latest]-1]]
    if {![catch {timed_pin $inst} report]} {
      break
    }
    lappend skipped [format "%s at %.3f ns" $latest $latest_time]
    set report ""
  }
  if {$report eq ""} {
    error "no timed path ends at the 20 latest registers of $domain"
  }
  lassign [clock_stages $report] stages sink
  set origin [lindex $stages 0 6]
  set origin [expr {$origin - [lindex $stages 0 5]}]

  puts $out ""
  foreach line $skipped {
    puts $out "$domain: later, with no hold-timed input, so not shown: $line"
  }
  puts $out [format "%s: latest register %s, late arrival %.3f ns" $domain $latest $latest_time]
  puts $out [format "%-44s %-28s %6s %7s %7s %7s %7s %8s  %s" Driver Cell Fanout Load Delay Wire Slew Arrival "Wire by layer (um)"]
  foreach stage $stages {
    lassign $stage pin cell fanout load slew delay time wire
    if {$cell eq "port"} {
      set lengths "-"
    } else {
      set cut [string last / $pin]
      set driver_inst [$block findInst [string range $pin 0 $cut-1]]
      if {$driver_inst eq "NULL"} {
        error "no instance for the clock path pin $pin"
      }
      set net [[$driver_inst findITerm [string range $pin $cut+1 end]] getNet]
      set lengths [layer_lengths $net]
    }
    puts $out [format "%-44s %-28s %6d %7.3f %7.3f %7.3f %7.3f %8.3f  %s" $pin [string map {sky130_fd_sc_hd__ ""} $cell] \
      $fanout $load $delay $wire $slew [expr {$time + $wire - $origin}] $lengths]
  }
  lassign $sink pin cell time
  puts $out [format "%-44s at %.3f ns from the clock edge" $pin [expr {$time - $origin}]]
}
close $out
