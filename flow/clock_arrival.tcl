# Clock arrival at registers: chain ends and taps

# Mean of the early and late arrival of a clock at register clock pins
proc mean_arrival {clock corner pins} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "$clock reaches none of [llength $pins] clock pins"
  }
  expr {$total / $count}
}

# Clock pins of the first and last flop of each chain, by domain, from the
# listing of the stitch step
proc chain_end_pins {listing} {
  set stream [open $listing]
  set names [dict create]
  set domains [dict create]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\d+) (\S+) (\d+) (\S+)$} $line -> chain domain position name]} {
      dict lappend names $chain $name
      dict set domains $chain $domain
    }
  }
  close $stream
  set pins [dict create clk_smp {} clk_sys {}]
  dict for {chain members} $names {
    foreach name [list [lindex $members 0] [lindex $members end]] {
      dict lappend pins [dict get $domains $chain] [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    }
  }
  return $pins
}

# Registers under a net, through the buffers and inverters of the tree
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK"} {
          lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Tap buffers by clock and tap: the last buffer of each chain named
# CLOCK_tap_NAME_INDEX
proc tap_buffers {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_smp|clk_sys)_tap_(\w+)_(\d+)$} [$inst getName] -> clock tap index]} {
      if {![dict exists $taps $clock $tap] || [lindex [dict get $taps $clock $tap] 0] < $index} {
        dict set taps $clock $tap [list $index $inst]
      }
    }
  }
  dict map {clock entries} $taps {
    dict map {tap entry} $entries {lindex $entry 1}
  }
}
