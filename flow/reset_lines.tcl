# Reset lines from the pins to the joint reset gates

# Both reset pins meet in the gate that makes the joint reset, whose release
# has one clk_smp period from either pin to every register that it clears.
# Most of those registers stand in the front end at the west end of the
# strip, the rest among the crossings in the east, and the pins enter at the
# two ends. Left to repair, the 4.7 mm from rst_sys_n to the front end took
# about 40 small buffers and missed recovery by 1.3 ns, and one gate in the
# front end made the way from rst_sys_n to the eastern loads 7.7 mm long. So
# the gate gets a copy, one among the front-end loads and one among the
# eastern ones, each pin gets a line of strong buffers along the middle band
# past both gates, and repair leaves the lines as built.

set line_cell sky130_fd_sc_hd__buf_16
set line_step 650.0
set tap_cell sky130_fd_sc_hd__buf_4
set band_offset -20.0

set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points along a path of corners, every step or less, the start left out
proc path_points {corners step} {
  set points {}
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
    for {set i 1} {$i <= $count} {incr i} {
      lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
  }
  return $points
}

# A chain of buffers at the points, each driving the next; returns the nets
# that they drive, in order
proc buffer_chain {name cell input points} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set outputs {}
  set index 0
  foreach point $points {
    incr index
    set inst [odb::dbInst_create $block $master ${name}_buffer_$index]
    $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_$index]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend outputs [list $output $point]
    set input $output
  }
  return $outputs
}

# Middle band between the SRAM rows
set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set bottom [um [$core yMin]]
set top [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] < $middle} {
    set bottom [expr {max($bottom, [um [$box yMax]])}]
  } else {
    set top [expr {min($top, [um [$box yMin]])}]
  }
}
set band_y [expr {($bottom + $top) / 2 + $band_offset}]

# Loads of a net through the buffers and inverters that timing repair put in
# at the floorplan, which go. Each load comes with the number of inversions
# on its way, modulo two.
proc loads_unbuffered {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?buf_\d+$} $master]} {
      set next $parity
    } elseif {[regexp {__(clk)?inv_\d+$} $master]} {
      set next [expr {1 - $parity}]
    } else {
      lappend loads [list $iterm $parity]
      continue
    }
    set output [[$inst findITerm [expr {[regexp {buf_} $master] ? "X" : "Y"}]] getNet]
    if {$output ne "NULL"} {
      lappend loads {*}[loads_unbuffered $output $next]
      foreach load [$output getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

# Loads onto a net, and those that want the inverse onto an inverter beside
# the given point
proc attach {loads net point name} {
  set inverted {}
  foreach entry $loads {
    lassign $entry iterm parity
    $iterm disconnect
    if {$parity} {
      lappend inverted $iterm
    } else {
      $iterm connect $net
    }
  }
  if {[llength $inverted]} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] ${name}_inverter]
    $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [expr {[lindex $point 1] + 10.0}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_inverted]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $inverted {
      $iterm connect $output
    }
  }
  llength $inverted
}

# Joint reset gate
# The one cell that both pins drive
set smp_pin [$block findBTerm rst_smp_n]
set sys_pin [$block findBTerm rst_sys_n]
set pin_loads [dict create]
foreach bterm [list $smp_pin $sys_pin] {
  dict set pin_loads $bterm [loads_unbuffered [$bterm getNet]]
}
set gate ""
foreach entry [dict get $pin_loads $smp_pin] {
  foreach other [dict get $pin_loads $sys_pin] {
    set inst [[lindex $entry 0] getInst]
    if {[[lindex $other 0] getInst] eq $inst && ![lindex $entry 1] && ![lindex $other 1]} {
      set gate $inst
    }
  }
}
if {$gate eq ""} {
  error "no cell takes both reset pins"
}
set gate_out ""
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate_out [$iterm getNet]
  }
}
set joint_loads [loads_unbuffered $gate_out]

# Loads of the joint reset, west and east of the bins
set first_bin [um [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_bin* [$inst getName]]} {
    set first_bin [expr {min($first_bin, [um [[$inst getBBox] xMin]])}]
  }
}
set west_loads {}
set east_loads {}
set west_x 0.0
set east_x 0.0
foreach entry $joint_loads {
  lassign [center [[lindex $entry 0] getInst]] x y
  if {$x < $first_bin} {
    lappend west_loads $entry
    set west_x [expr {$west_x + $x}]
  } else {
    lappend east_loads $entry
    set east_x [expr {$east_x + $x}]
  }
}
if {![llength $west_loads] || ![llength $east_loads]} {
  error "joint reset loads: [llength $west_loads] west, [llength $east_loads] east of the bins"
}
set west_x [expr {$west_x / [llength $west_loads]}]
set east_x [expr {$east_x / [llength $east_loads]}]
set west_point [list $west_x $band_y]
set east_point [list $east_x $band_y]
$gate setLocation [ord::microns_to_dbu $west_x] [ord::microns_to_dbu $band_y]
set east_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_east]
$east_gate setLocation [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $band_y]
$east_gate setPlacementStatus PLACED
set east_out [odb::dbNet_create $block [$gate_out getName]_east]
foreach iterm [$gate getITerms] {
  if {[$iterm isOutputSignal]} {
    [$east_gate findITerm [[$iterm getMTerm] getName]] connect $east_out
  }
}

# Pin lines
# Each line runs to the far gate. The near gate, and each of the pin's own
# loads, take the line net nearest to them. The first buffer of a line stands
# at the pin, as its port buffer. The pin's own loads hang on a tap buffer,
# whose net repair may buffer: the clock controllers' flops among them move
# to their trees' roots later, and straight on a held line net they ended
# with 1.6 ns of slew.
set held {}
foreach bterm [list $smp_pin $sys_pin] {
  set name [$bterm getName]
  set net [$bterm getNet]
  lassign [pin_point $bterm] px py
  set inward [expr {$px < [um [$core xMin]] + 1.0 ? 15.0 : -15.0}]
  set start [list [expr {$px + $inward}] $py]
  set turn [list [expr {$px + 20 * $inward}] $band_y]
  set far [expr {$inward > 0 ? $east_point : $west_point}]
  set line [buffer_chain ${name}_line $line_cell $net [list $start {*}[lrange [path_points [list $start $turn $far] $line_step] 0 end-1]]]
  set groups [dict create]
  set gate_input ""
  foreach entry [dict get $pin_loads $bterm] {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    if {$inst eq $gate} {
      set gate_input [[$iterm getMTerm] getName]
    }
  }
  foreach entry [list {*}[dict get $pin_loads $bterm] [list [$east_gate findITerm $gate_input] 0]] {
    set inst [[lindex $entry 0] getInst]
    lassign [center $inst] x y
    set nearest [expr {[llength $line] - 1}]
    set best Inf
    for {set index 0} {$index < [llength $line]} {incr index} {
      set point [lindex $line $index 1]
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    if {$inst eq [expr {$inward > 0 ? $east_gate : $gate}]} {
      set nearest [expr {[llength $line] - 1}]
    }
    dict lappend groups $nearest $entry
  }
  dict for {index loads} $groups {
    lassign [lindex $line $index] line_net point
    set gates {}
    set others {}
    foreach entry $loads {
      if {[[lindex $entry 0] getInst] in [list $gate $east_gate]} {
        lappend gates $entry
      } else {
        lappend others $entry
      }
    }
    attach $gates $line_net $point ${name}_line_$index
    if {[llength $others]} {
      set tap [buffer_chain ${name}_tap_$index $tap_cell $line_net [list [list [lindex $point 0] [expr {[lindex $point 1] + 10.0}]]]]
      attach $others [lindex $tap end 0] [lindex $tap end 1] ${name}_tap_$index
    }
  }
  lappend held $net {*}[lmap entry $line {lindex $entry 0}]
  puts [format "%-10s %2d line buffers from %7.1f %6.1f to the far gate at %7.1f %6.1f, %d loads" \
    $name [llength $line] {*}$start {*}$far [llength [dict get $pin_loads $bterm]]]
}

# Joint reset
# Each gate drives a root buffer for its own loads. The nets at the loads
# stay free for repair.
set west_root [buffer_chain joint_reset_west $line_cell $gate_out [list [list $west_x [expr {$band_y - 10.0}]]]]
set east_root [buffer_chain joint_reset_east $line_cell $east_out [list [list $east_x [expr {$band_y - 10.0}]]]]
set west_inverted [attach $west_loads [lindex $west_root end 0] [lindex $west_root end 1] joint_reset_west]
set east_inverted [attach $east_loads [lindex $east_root end 0] [lindex $east_root end 1] joint_reset_east]
lappend held $gate_out $east_out
puts [format "joint reset: %d loads west at %7.1f (%d inverted), %d east at %7.1f (%d inverted)" \
  [llength $west_loads] $west_x $west_inverted [llength $east_loads] $east_x $east_inverted]

# Hold
foreach net $held {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
global_connect
