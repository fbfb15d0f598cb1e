# Clock tree walks and arrivals shared by the clock checks and reports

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

# Early and late arrival of the rising edge at a clock pin
# A pin that no clock reaches, or that two clocks reach, gives no figure.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {[llength $found] != 4} {
    return {}
  }
  lassign $found -> clock early late
  list $clock $early $late
}

