# Clock arrival by domain and at the scan port registers

source scripts/load_layout.tcl

# Clock pin of a register
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "[$inst getName] has no clock pin"
}

# Cells that pass one signal on
proc one_way {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Registers under a controller
# The walk starts at the controller's mux and passes every cell that is not a
# register or a macro. Macros are not counted as registers.
proc tree_registers {block mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "no controller mux $mux"
  }
  set registers {}
  set seen {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master getType] eq "BLOCK"} {
          continue
        }
        if {[$master isSequential]} {
          if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            error "the clock reaches [$cell getName]/[[$iterm getMTerm] getName], which is no clock pin"
          }
          lappend registers "[$cell getName]/[[$iterm getMTerm] getName]"
          continue
        }
        lappend next [output_net $cell]
      }
    }
    set nets $next
  }
  return $registers
}

# Scan port registers
# From each scan_in forward, and from each scan_out back, through buffers and
# inverters to the first register.
proc chain_heads {block} {
  set heads {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set cell [$iterm getInst]
          if {[[$cell getMaster] isSequential]} {
            lappend heads [clock_pin $cell]
          } elseif {[one_way $cell]} {
            lappend next [output_net $cell]
          }
        }
      }
      set nets $next
    }
  }
  return $heads
}

proc chain_tails {block} {
  set tails {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        lappend tails [clock_pin $driver]
        break
      }
      if {![one_way $driver]} {
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $tails
}

# Arrival of the rising edge at a clock pin, midway between early and late
# A pin that no clock reaches, or that two clocks reach, gives no figure.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {[llength $found] != 4} {
    return {}
  }
  lassign $found -> clock early late
  list $clock [expr {($early + $late) / 2}]
}

# Figures of a group of clock pins
proc spread {pins} {
  set clocks {}
  set times {}
  set unclocked 0
  foreach pin $pins {
    set found [arrival $pin]
    if {![llength $found]} {
      incr unclocked
      continue
    }
    dict set clocks [lindex $found 0] 1
    lappend times [list [lindex $found 1] $pin]
  }
  set names [expr {[dict size $clocks] ? [join [dict keys $clocks] ,] : "none"}]
  set line "registers [llength $pins] unclocked $unclocked clocks $names"
  if {[llength $times]} {
    set times [lsort -real -index 0 $times]
    set values [lmap entry $times {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format " min %.4f mean %.4f max %.4f earliest %s latest %s" \
      [lindex $values 0] $mean [lindex $values end] [lindex $times 0 1] [lindex $times end 1]]
  }
  return $line
}

set lines [list "database $layout_db" "mode $mode" "corner $corner" "parasitics $parasitics"]

# Domains
set domains [dict create clk_smp u_occ_smp.u_mux.u_cell clk_sys u_occ_sys.u_mux.u_cell]
set members {}
dict for {domain mux} $domains {
  set pins [tree_registers $block $mux]
  foreach pin $pins {
    dict set members $pin $domain
  }
  lappend lines "domain $domain [spread $pins]"
}

# Scan port registers in shift
if {$mode eq "shift"} {
  set heads [chain_heads $block]
  set tails [chain_tails $block]
  set outside [llength [lmap pin [concat $heads $tails] {
    if {[dict exists $members $pin]} continue
    set pin
  }]]
  lappend lines "ports heads [llength $heads] tails [llength $tails] outside_domains $outside [spread [concat $heads $tails]]"
}

set stream [open $::env(CHECK_FIGURES).part w]
puts $stream "# Generated by scripts/clock_targets.tcl"
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
file rename -force $::env(CHECK_FIGURES).part $::env(CHECK_FIGURES)
