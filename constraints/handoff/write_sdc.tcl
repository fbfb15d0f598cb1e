# Stand-alone SDC of one mode and corner, for the chip

# Liberty
set corner $::env(HANDOFF_CORNER)
set corner_libs {ss ss_100C_1v60 ff ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set cell_lib sky130_fd_sc_hd__[dict get $corner_libs $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(HANDOFF_SRAM_VIEWS)/$sram.lib
}

# Routed netlist and parasitics
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
read_verilog $netlist
link_design uqrx
read_spef $spef

namespace eval handoff {
  variable root [pwd]
  variable lines {}
  variable pending {}
  variable queries
  array set queries {}
  variable insertion {}
  variable skipped {}
}

# Words of a command as they are written
# An argument that a query returned is written as that query, and any other
# list of design objects by the names of its members.
proc handoff::word {value} {
  variable queries
  if {[info exists queries($value)]} {
    return $queries($value)
  }
  set kinds {Instance get_cells Pin get_pins Port get_ports Net get_nets Clock get_clocks LibertyCell get_lib_cells}
  if {[llength $value] && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> kind] && [dict exists $kinds $kind]} {
    set names [lmap object $value {get_full_name $object}]
    return "\[[dict get $kinds $kind] [list $names]\]"
  }
  if {[string is list $value] && [llength $value] > 1 && ![regexp {[\s{}\\\"]} [join $value ""]]} {
    return "{[join $value]}"
  }
  return [list $value]
}

proc handoff::command_text {name arguments} {
  join [concat $name [lmap argument $arguments {word $argument}]]
}

# Output, with the project's comments ahead of the first command that they lead to
proc handoff::comment {text} {
  variable pending
  lappend pending $text
}

proc handoff::emit {line} {
  variable lines
  variable pending
  if {[llength $pending]} {
    if {[llength $lines] && [lindex $lines end] ne ""} {
      lappend lines ""
    }
    foreach text $pending {
      lappend lines $text
    }
    set pending {}
  }
  lappend lines $line
}

# Insertion delay of a clock
# The mean early and late arrival of its rising edge at the clock pins of the
# edge-triggered registers that it reaches. The SRAMs and the clock gates are
# no such registers. A pin that another clock also reaches is counted apart
# and left out.
proc handoff::insertion {clock} {
  variable insertion
  if {[dict exists $insertion $clock]} {
    return [dict get $insertion $clock]
  }
  handoff::real_set_propagated_clock [all_clocks]
  set early 0.0
  set late 0.0
  set latest 0.0
  set count 0
  set shared 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set names [lmap other [get_property $pin clocks] {get_name $other}]
    if {$names ne [list $clock]} {
      incr shared
      continue
    }
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    set latest [expr {max($latest, ($pin_early + $pin_late) / 2)}]
    incr count
  }
  if {$count == 0} {
    error "$clock reaches no register"
  }
  set figures [dict create registers $count shared $shared early [expr {$early / $count}] \
    late [expr {$late / $count}] mean [expr {($early + $late) / 2 / $count}] latest $latest]
  dict set insertion $clock $figures
  return $figures
}

# Port delays after the tree
# The project's SDC counts a port budget from the clock at its registers. Here
# the insertion delay is added to an input delay and taken off an output
# delay, the late one for -max and the early one for -min, as a reference pin
# at the mean arrival would give.
proc at_mean_arrival {clock} {
  list -clock $clock -after_insertion_of $clock
}

proc mean_clock_arrival {args} {
  error "mean_clock_arrival has no stand-alone form"
}

proc handoff::port_delay {name arguments} {
  set at [lsearch -exact $arguments -after_insertion_of]
  if {$at < 0} {
    return $arguments
  }
  set clock [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set positions {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in {-clock -reference_pin}} {
      incr index
    } elseif {![string match -* $argument]} {
      lappend positions $index
    }
  }
  if {[llength $positions] != 2} {
    error "$name: cannot find the delay in $arguments"
  }
  if {"-max" in $arguments && "-min" ni $arguments} {
    set side late
  } elseif {"-min" in $arguments && "-max" ni $arguments} {
    set side early
  } else {
    error "$name: a delay after the tree needs -max or -min alone"
  }
  set budget [lindex $arguments [lindex $positions 0]]
  set latency [dict get [insertion $clock] $side]
  if {$name eq "set_input_delay"} {
    set delay [expr {$budget + $latency}]
    comment [format "# %s ns after the %s insertion delay of %s, %.3f ns" $budget $side $clock $latency]
  } else {
    set delay [expr {$budget - $latency}]
    comment [format "# %s ns before the %s insertion delay of %s, %.3f ns" $budget $side $clock $latency]
  }
  lreplace $arguments [lindex $positions 0] [lindex $positions 0] [format %.3f $delay]
}

# Queries keep their own text
foreach name {get_cells get_pins get_ports get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
              current_design} {
  rename ::$name ::handoff::real_$name
  proc ::$name args [format {
    set command [linsert $args 0 ::handoff::real_%1$s]
    set objects [uplevel 1 $command]
    if {[llength $objects]} {
      set text [::handoff::command_text %1$s $args]
      set ::handoff::queries($objects) \[$text\]
    }
    return $objects
  } $name]
}

# Constraints are applied and written
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_groups set_clock_latency
              set_clock_transition set_propagated_clock set_case_analysis set_timing_derate set_driving_cell
              set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
              set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
              set_disable_timing set_clock_gating_check set_data_check} {
  rename ::$name ::handoff::real_$name
  proc ::$name args [format {
    set args [::handoff::port_delay %1$s $args]
    set command [linsert $args 0 ::handoff::real_%1$s]
    uplevel 1 $command
    ::handoff::emit [::handoff::command_text %1$s $args]
  } $name]
}

# Project files
# A file of the checkout is run command by command, so that its comments go
# with the constraints that follow them, and an if without else is opened.
# A file from outside is never run. The only one allowed is the file that
# defines at_mean_arrival for the port budgets, for which the procedures
# above stand in, and the SDC stops at any other command of it.
proc handoff::run_text {text} {
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      if {[regexp {^\s*(#.*)$} $line -> remark]} {
        comment $remark
        continue
      }
      if {[string trim $line] eq ""} {
        continue
      }
    }
    append command $line \n
    if {[info complete $command]} {
      run_command $command
      set command ""
    }
  }
  if {[string trim $command] ne ""} {
    error "incomplete command: $command"
  }
}

proc handoff::run_command {command} {
  if {[regexp {^\s*if\s} $command] && [llength $command] == 3} {
    if {[uplevel #0 [list expr [lindex $command 1]]]} {
      run_text [lindex $command 2]
    }
    return
  }
  uplevel #0 $command
}

proc handoff::run_file {path} {
  variable root
  variable skipped
  set full [file normalize $path]
  set stream [open $full]
  set text [read $stream]
  close $stream
  if {[string first $root/ $full] == 0} {
    run_text $text
  } elseif {[regexp -line {^\s*proc\s+(::)?at_mean_arrival\s} $text]} {
    lappend skipped $path
  } else {
    error "the project's SDC sources $path, which has no stand-in here"
  }
}

rename ::source ::handoff::real_source
proc ::source {path} {
  ::handoff::run_file $path
}

set mode $::env(HANDOFF_MODE)
set project_sdc constraints/uqrx_$mode.sdc
handoff::run_file $project_sdc
handoff::comment "# Propagated clocks"
handoff::comment "# The port delays above count from the clock pins of the block and hold the"
handoff::comment "# insertion delay of the tree, so every clock must be propagated."
handoff::emit "set_propagated_clock \[all_clocks\]"

# Header and insertion figures
set header [list \
  "# uqrx, $mode mode, $corner corner ($cell_lib)" \
  "# Generated by constraints/handoff/write_sdc.tcl from $project_sdc and the" \
  "# clock insertion delays of [file tail $netlist] with [file tail $spef]. It sources no file." \
  "#" \
  "# Insertion delay (ns) at the registers' clock pins, from the clock pin of the block:" \
  "# the mean early and late arrival, and the mean and latest arrival midway between" \
  [format "# %-10s %9s %8s %8s %8s %8s" clock registers early late mean latest]]
set figures {}
dict for {clock values} $handoff::insertion {
  dict with values {
    lappend header [format "# %-10s %9d %8.3f %8.3f %8.3f %8.3f" $clock $registers $early $late $mean $latest]
    lappend figures [format "%s %s %s registers %d shared %d early %.4f late %.4f mean %.4f latest %.4f" \
      $mode $corner $clock $registers $shared $early $late $mean $latest]
  }
}
if {![llength $figures]} {
  error "$project_sdc budgets no port after the tree"
}
foreach path [lsort -unique $handoff::skipped] {
  lappend figures "$mode $corner not_read $path"
}

set stream [open $::env(HANDOFF_SDC).part w]
puts $stream [join [concat $header [list ""] $handoff::lines] \n]
close $stream
set stream [open $::env(HANDOFF_FIGURES).part w]
puts $stream [join $figures \n]
close $stream
file rename -force $::env(HANDOFF_SDC).part $::env(HANDOFF_SDC)
file rename -force $::env(HANDOFF_FIGURES).part $::env(HANDOFF_FIGURES)
puts "written $::env(HANDOFF_SDC)"
