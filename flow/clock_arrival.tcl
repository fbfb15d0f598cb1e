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

# Tap buffers by clock and tap
proc tap_buffers {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clk_smp|clk_sys)_tap_(\w+)_buffer_1$} [$inst getName] -> clock tap]} {
      dict set taps $clock $tap $inst
    }
  }
  return $taps
}

# Delay cells, with their delay at ss into a light load (ns)
set ::pad_cells {
  sky130_fd_sc_hd__clkbuf_2 0.31
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.50
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.64
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.97
}

# Tap balance
# Each tap whose latest register is early against the latest of its domain
# gets one delay cell in front of its tap buffer, the largest that does not
# overshoot. The latest tap gets none. Taps were compared on the mean arrival
# of their registers, and cells could overshoot by 0.05 ns: the latest clk_sys
# register of run 38 stood behind such a cell. Returns {tap_buffer cell name}
# for each cell to add.
proc early_tap_pads {corner tolerance} {
  set pads {}
  dict for {clock entries} [tap_buffers] {
    set latests [dict create]
    dict for {tap inst} $entries {
      set pins [tree_sinks [[$inst findITerm X] getNet]]
      set sample {}
      for {set i 0} {$i < [llength $pins]} {incr i [expr {max(1, [llength $pins] / 48)}]} {
        lappend sample [lindex $pins $i]
      }
      dict set latests $tap [lindex [latest_arrival $clock $corner $sample] 0]
    }
    set latest [tcl::mathfunc::max {*}[dict values $latests]]
    set earliest [tcl::mathfunc::min {*}[dict values $latests]]
    set count 0
    dict for {tap inst} $entries {
      set short [expr {$latest - [dict get $latests $tap]}]
      set chosen ""
      foreach {cell delay} $::pad_cells {
        if {$short > $tolerance && $delay <= $short} {
          set chosen $cell
        }
      }
      if {$chosen ne ""} {
        lappend pads [list $inst $chosen ${clock}_pad_$tap]
        incr count
      }
    }
    puts [format "%-8s taps at %s: %.3f to %.3f ns over %d taps, %d to delay" $clock $corner $earliest $latest \
      [dict size $entries] $count]
  }
  return $pads
}

# A held delay cell in front of each tap buffer, on held nets
proc insert_pads {pads} {
  foreach pad $pads {
    lassign $pad inst cell name
    set input [$inst findITerm A]
    set net [$input getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set box [$inst getBBox]
    insert_buffer -buffer_cell $cell -load_pins [list [$inst getName]/A] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name $name -net_name $name
    $net setDoNotTouch $held
    set output [$input getNet]
    $output setSigType CLOCK
    $output setDoNotTouch 1
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
  return [llength $pads]
}

# Latest late arrival of a clock among register clock pins, and that pin
proc latest_arrival {clock corner pins} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set latest -Inf
  set latest_pin ""
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2
        && $late > $latest} {
      set latest $late
      set latest_pin $pin
    }
  }
  if {$latest_pin eq ""} {
    error "$clock reaches none of [llength $pins] clock pins"
  }
  list $latest $latest_pin
}

# Tree trim
# The pads step in 0.3 ns or more, and the registers under one tap reach
# their clock up to 0.17 ns apart at ss, so the earliest registers stood about
# 0.4 ns before the latest ones after the balance, besides the derates (run
# 38, clk_sys: 0.82 ns of skew, whose earliest register stood under the tap
# column21_0_1, left without a pad). The trim shrinks the tap, first-level and
# leaf buffers of each subtree whose latest register is early against the
# latest of its domain, from the top down, one cell size at a time, as long
# as that latest register stays at least margin before the domain's latest
# and the buffer's output slew within the bound of its level. Nothing that
# stands latest is slowed, so the insertion does not grow, and the early
# registers come later. A trimmed buffer keeps its first cell as a property,
# and a buffer whose subtree has come to stand latest (on later wires) takes
# its sizes back first, one at a time. A shrunk buffer gains more delay from
# the routed wires than a full one: trimmed on the estimates alone, a
# first-level buffer shrunk to a clkbuf_4 held the latest clk_smp register
# of the layout (trial run 40c), so the stages before routing keep a wider
# margin and the routed stage trims last.
# Cells of each level, fastest first. A leaf may end as a delay cell: the
# earliest clk_sys register of trial run 40d was alone on a leaf already
# shrunk to a clkbuf_2, 0.23 ns before the leaves of 20.
set ::trim_cells {
  tap {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
  l1 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
  leaf {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
}
set ::trim_slew {tap 0.30 l1 0.30 leaf 0.16}

proc output_pin {inst} {
  foreach name {X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc swap_cell {inst master_name} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master_name] 0]
  $inst setDoNotTouch $held
}

proc trim_tree {corner margin {routed 0}} {
  set block [ord::get_db_block]
  set trimmed 0
  set restored 0
  dict for {clock taps} [tap_buffers] {
    # Leaves of each tree buffer, and each leaf's latest register
    set buffers [dict create tap {} l1 {} leaf {}]
    foreach inst [$block getInsts] {
      if {[regexp "^${clock}_(tap|l1|leaf)_\\w+_buffer_1\$" [$inst getName] -> level]} {
        dict lappend buffers $level $inst
      }
    }
    set leaf_pin [dict create]
    foreach leaf [dict get $buffers leaf] {
      set pins [tree_sinks [[output_pin $leaf] getNet]]
      if {[llength $pins]} {
        dict set leaf_pin $leaf [lindex [latest_arrival $clock $corner $pins] 1]
      }
    }
    set under [dict create]
    dict for {leaf pin} $leaf_pin {
      set net [[$leaf findITerm A] getNet]
      dict lappend under $leaf $pin
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![regexp "^${clock}_(tap|l1)_" [$inst getName]]} {
          break
        }
        dict lappend under $inst $pin
        set net [[$inst findITerm A] getNet]
      }
    }
    set pins [dict values $leaf_pin]

    # On routed wires a tap buffer is left as it is unless a delay cell
    # drives it, so that no trunk net is routed again (see flow/eco.tcl).
    if {$routed} {
      dict set buffers tap [lmap inst [dict get $buffers tap] {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match *_pad_* [[$driver getInst] getName]]} continue
        set inst
      }]
    }

    # Restore trimmed buffers above the latest, then trim towards it
    for {set round 1} {$round <= 40} {incr round} {
      set latest [lindex [latest_arrival $clock $corner $pins] 0]
      set changed 0
      foreach level {tap l1 leaf} {
        foreach inst [dict get $buffers $level] {
          set first [odb::dbStringProperty_find $inst trim_from]
          if {$first eq "NULL" || ![dict exists $under $inst]} {
            continue
          }
          set cell [[$inst getMaster] getName]
          if {$cell eq [$first getValue]} {
            continue
          }
          if {[lindex [latest_arrival $clock $corner [dict get $under $inst]] 0] > $latest - $margin} {
            set cells [dict get $::trim_cells $level]
            swap_cell $inst [lindex $cells [lsearch $cells $cell]-1]
            incr restored
            set changed 1
          }
        }
      }
      if {!$changed} {
        break
      }
    }
    set latest [lindex [latest_arrival $clock $corner $pins] 0]
    set target [expr {$latest - $margin}]
    foreach level {tap l1 leaf} {
      set cells [dict get $::trim_cells $level]
      foreach inst [dict get $buffers $level] {
        if {![dict exists $under $inst]} {
          continue
        }
        set sub [dict get $under $inst]
        set output [get_pins [$inst getName]/[[[output_pin $inst] getMTerm] getName]]
        while {1} {
          set cell [[$inst getMaster] getName]
          set index [lsearch $cells $cell]
          if {$index < 0 || $index + 1 >= [llength $cells]} {
            break
          }
          if {[lindex [latest_arrival $clock $corner $sub] 0] >= $target} {
            break
          }
          swap_cell $inst [lindex $cells $index+1]
          if {[lindex [latest_arrival $clock $corner $sub] 0] > $target
              || [get_property $output slew_max] > [dict get $::trim_slew $level]} {
            swap_cell $inst $cell
            break
          }
          if {[odb::dbStringProperty_find $inst trim_from] eq "NULL"} {
            odb::dbStringProperty_create $inst trim_from $cell
          }
          incr trimmed
        }
      }
    }
    set now [lindex [latest_arrival $clock $corner $pins] 0]
    puts [format "%-8s trim at %s: latest %.3f ns before, %.3f ns after" $clock $corner $latest $now]
  }
  puts "Tree trim: $trimmed steps down, $restored back"
  expr {$trimmed + $restored}
}
