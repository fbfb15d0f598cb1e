# Clock controllers, trunks, taps and local trees

# Each fast clock reaches its controller's mux on a buffered line from its pin.
# The mux stands where its later clock, its own or scan_clk, reaches the
# farthest tap soonest. From the mux, branches of clock buffers run west and
# east along the middle band to taps of at most a few hundred registers, and
# each tap drives a local tree of two levels. Every register is then the same
# number of stages from its mux, and the early taps are delayed afterwards by
# the delay that the timer measures.

source [file join [file dirname [info script]] cell_padding.tcl]

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set line_cell sky130_fd_sc_hd__clkinv_16
set trunk_step 1250.0
set line_step 1500.0
set tap_span 600.0
set smallest_tap 16

# Tree sizes
# A leaf drives at most 24 registers within 80 um, which keeps the clock pins
# under the 150 ps slew limit at tt. Leaves of 64 on clkbuf_8 did not, and
# leaves of 32 within 100 um on clkbuf_16 came to 148.7 ps in sign-off's
# extraction (run 18). A tap buffer
# and a first-level buffer each drive at most about 0.25 pF at ss, which
# keeps their slew near 0.4 ns under the 0.5 ns limit: three first-level
# buffers of six leaves under a tap, and five tap buffers on a branch. Taps
# with five and six first-level buffers reached 0.50 and 0.55 ns of slew in
# sign-off's extraction (run 18), and a branch of six taps spread over
# 530 um north to south 0.55 ns at their inputs (run 24).
set leaf_size 24
set leaf_span 80.0
set light_leaf 8
set light_leaf_cell sky130_fd_sc_hd__clkbuf_8
set group_size 6
set group_span 400.0
set tap_size 768
set branch_taps 5
set head_branches 6
set tap_width 500.0
set tap_groups 3

# Buffers and inverters that repair puts on signal nets
set buffer_pattern {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}
set inverter_pattern {__(clk)?inv_\d+$|__bufinv_\d+$}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# A chain of buffers at the given points in microns, each driving the next,
# of the given cells in turn, the last cell repeated. Returns the nets that
# the buffers drive, in order.
proc buffer_chain {name cells input points {type CLOCK}} {
  set block [ord::get_db_block]
  set outputs {}
  set index 0
  foreach point $points {
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($index, [llength $cells] - 1)}]]]
    incr index
    set inst [odb::dbInst_create $block $master ${name}_buffer_$index]
    $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType $type
    [$inst findITerm A] connect $input
    [$inst findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]] connect $output
    lappend outputs $output
    set input $output
  }
  return $outputs
}

# Points every step or less along the straight line between two points, the
# first point left out and the last kept
proc line_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $step)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
  }
  return $points
}

# Controller cells: those named under the mux's module, and the unnamed logic
# that serves only them
proc controller_cells {prefix} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      dict set members $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
          continue
        }
        set driver [driver_iterm $net]
        set cell [$driver getInst]
        if {[dict exists $members $cell] || [[$cell getMaster] isSequential]
            || [[$cell getMaster] getType] ne "CORE"} {
          continue
        }
        set private 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set private 0
            }
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set private 0
          }
        }
        if {$private} {
          dict set members $cell 1
          set grown 1
        }
      }
    }
  }
  dict keys $members
}

# Middle of a port's pin, in microns
proc port_place {port} {
  set pin [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
}

# Middle of the band between the SRAM rows over an x span
proc band_middle {left right halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set bottom [um [$core yMin]]
  set top [um [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] < $left || [um [$box xMin]] > $right} {
      continue
    }
    if {[um [$box yMin]] < $middle} {
      set bottom [expr {max($bottom, [um [$box yMax]] + $halo)}]
    } else {
      set top [expr {min($top, [um [$box yMin]] - $halo)}]
    }
  }
  expr {($bottom + $top) / 2}
}

# Taps of a domain
# The domain's SRAMs, found among the loads of its mux, stand in columns. A
# column's tap takes the registers over it up to the middle of the channels on
# either side, and two more take those west and east of all columns. A tap
# with few registers joins its neighbour towards the middle.
# Registers north and south of the middle band, as two taps where both
# halves are large enough
proc halves {iterms middle smallest_tap} {
  set north {}
  set south {}
  foreach iterm $iterms {
    if {[lindex [iterm_xy $iterm] 1] >= $middle} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  if {[llength $north] < $smallest_tap || [llength $south] < $smallest_tap} {
    return [list "" $iterms]
  }
  list _north $north _south $south
}

proc domain_taps {root_net tap_span smallest_tap} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
  set sinks {}
  set columns {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend sinks $iterm
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend columns [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 [lsort -unique $columns]] {
    lassign $span left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($right, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  set half_channel 30.0
  for {set i 1} {$i < [llength $merged]} {incr i} {
    set half_channel [expr {min($half_channel, ([lindex $merged $i 0] - [lindex $merged $i-1 1]) / 2)}]
  }

  # Tap names in order from west to east, with their western edges
  set names west
  set edges {-Inf}
  set index 0
  foreach span $merged {
    lappend names column$index
    lappend edges [expr {[lindex $span 0] - $half_channel}]
    incr index
  }
  lappend names east
  lappend edges [expr {[lindex $merged end 1] + $half_channel}]

  set members [dict create]
  foreach iterm $sinks {
    set x [lindex [iterm_xy $iterm] 0]
    set tap 0
    while {$tap + 1 < [llength $edges] && $x >= [lindex $edges $tap+1]} {
      incr tap
    }
    dict lappend members [lindex $names $tap] $iterm
  }

  # A group wider than a tap may span is cut into equal slices
  set taps {}
  foreach name $names {
    if {![dict exists $members $name]} {
      continue
    }
    set group [dict get $members $name]
    set xs [lmap iterm $group {lindex [iterm_xy $iterm] 0}]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left}]
    set slices [expr {max(1, int(ceil($width / $tap_span)))}]
    set parts [dict create]
    foreach iterm $group x $xs {
      dict lappend parts [expr {min($slices - 1, int(($x - $left) / (max($width, 1.0) / $slices)))}] $iterm
    }
    foreach part [lsort -integer [dict keys $parts]] {
      set slice [expr {$slices == 1 ? $name : "$name$part"}]
      foreach {half half_members} [halves [dict get $parts $part] $middle $smallest_tap] {
        lappend taps $slice$half $half_members
      }
    }
  }

  # A tap of a few registers joins the tap nearest to it
  set joined 1
  while {$joined && [llength $taps] > 4} {
    set joined 0
    foreach {name group} $taps {
      if {[llength $group] >= $smallest_tap / 2} {
        continue
      }
      lassign [centroid $group] x0 y0
      set nearest {}
      set best Inf
      foreach {other other_group} $taps {
        if {$other eq $name} {
          continue
        }
        lassign [centroid $other_group] x1 y1
        if {hypot($x1 - $x0, $y1 - $y0) < $best} {
          set best [expr {hypot($x1 - $x0, $y1 - $y0)}]
          set nearest $other
        }
      }
      set merged [dict create {*}$taps]
      dict lappend merged $nearest {*}$group
      dict unset merged $name
      set taps $merged
      set joined 1
      break
    }
  }
  return $taps
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Items {x y payload} in groups of at most size items and span um across,
# each cut made across the longer side
proc bisect {items size span} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set groups [expr {max(2, int(ceil(double($count) / $size)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {max(1, min($count - 1, int(round(double($count) * ($groups / 2) / $groups))))}]
  concat [bisect [lrange $sorted 0 $cut-1] $size $span] [bisect [lrange $sorted $cut end] $size $span]
}

# First-level buffers that the local tree of these registers needs
proc tree_groups {iterms} {
  set leaves {}
  foreach leaf [bisect [lmap iterm $iterms {list {*}[iterm_xy $iterm] $iterm}] $::leaf_size $::leaf_span] {
    lappend leaves [list {*}[centroid [lmap item $leaf {lindex $item 2}]] {}]
  }
  llength [bisect $leaves $::group_size $::group_span]
}

# Tap buffer, first-level buffers and leaves of one tap. Returns the tap net.
proc local_tree {clock tap input place iterms} {
  set leaves {}
  foreach leaf [bisect [lmap iterm $iterms {list {*}[iterm_xy $iterm] $iterm}] $::leaf_size $::leaf_span] {
    set members [lmap item $leaf {lindex $item 2}]
    lappend leaves [list {*}[centroid $members] $members]
  }
  set tap_net [lindex [buffer_chain ${clock}_tap_$tap $::trunk_cell $input [list $place]] end]
  set index 0
  foreach group [bisect $leaves $::group_size $::group_span] {
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $group {lindex $leaf 1}]] / [llength $group]}]
    set group_net [lindex [buffer_chain ${clock}_l1_${tap}_$index $::trunk_cell $tap_net [list [list $x $y]]] end]
    set leaf_index 0
    foreach leaf $group {
      lassign $leaf x y members
      set cell [expr {[llength $members] <= $::light_leaf ? $::light_leaf_cell : $::trunk_cell}]
      set leaf_net [lindex [buffer_chain ${clock}_leaf_${tap}_${index}_$leaf_index $cell $group_net [list [list $x $y]]] end]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr leaf_index
    }
    incr index
  }
  return $tap_net
}

# Trunk stages and rule
# The SDC holds every net to 0.5 ns of slew. Stages of 1.55 mm at double
# width reached 0.57 to 0.68 ns at ss (run 11). On a clkbuf_16 the rising
# edge is the slow one, and two stages of 1225 um of single width and double
# spacing reached 0.527 ns in sign-off's extraction (run 36), 0.42 ns of it
# at the driver. A stage is therefore a clkinv_4 driving a clkinv_16 beside
# it, whose edges are about a third faster at 0.3 pF, for an input no larger.
# In run 37 the same stages came to 0.40 ns in our extraction (0.51 before).
# Stages of up to 1.25 mm let clk_sys's far west branch, whose taps reached
# 2.43 mm from the mux in run 24, keep two stages: with a third, its latest
# register came to 4.505 ns at ss, over the 4.5 ns budget.
set trunk_stage {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
create_ndr -name clock_trunk -spacing *2

# Trunk stages, two cells at each point
proc stage_points {points} {
  concat {*}[lmap point $points {list $point $point}]
}

proc stage_cells {count} {
  concat {*}[lrepeat $count $::trunk_stage]
}

# Scores compared in order, each within 1e-9
proc score_less {score best} {
  foreach a $score b $best {
    if {$a < $b - 1e-9} {
      return 1
    }
    if {$a > $b + 1e-9} {
      return 0
    }
  }
  return 0
}

# One domain: controller to the middle, trunk, padding and taps.
# Returns the tap nets, the place of the mux, the mux and the trunk nets.
proc build_domain {clock trunk_step line_step tap_span smallest_tap} {
  set block [ord::get_db_block]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  lassign [split [get_full_name $source] /] mux_name pin_name
  set mux [$block findInst $mux_name]
  set root_net [[$mux findITerm $pin_name] getNet]
  set prefix [lindex [split $mux_name .] 0].

  set taps [domain_taps $root_net $tap_span $smallest_tap]

  # Taps
  # The registers of each slice are cut into taps of at most tap_size
  # registers and tap_width across. A tap buffer stands on the trunk level with its registers and
  # drives their local tree of two levels, so every register is the same
  # number of stages from the mux.
  set slices [dict create]
  dict for {group iterms} $taps {
    dict lappend slices [regsub {_(north|south)$} $group ""] {*}$iterms
  }
  set fine [dict create]
  dict for {slice iterms} $slices {
    set index 0
    foreach part [bisect [lmap iterm $iterms {list {*}[iterm_xy $iterm] $iterm}] $::tap_size $::tap_width] {
      dict set fine [expr {[llength $part] == [llength $iterms] ? $slice : "${slice}_$index"}] [lmap item $part {lindex $item 2}]
      incr index
    }
  }

  # A tap whose local tree would need more than tap_groups first-level
  # buffers is halved until none does.
  set fitted [dict create]
  dict for {tap iterms} $fine {
    set queue [list [list $tap $iterms]]
    while {[llength $queue]} {
      set queue [lassign $queue head]
      lassign $head name members
      if {[tree_groups $members] <= $::tap_groups} {
        dict set fitted $name $members
        continue
      }
      set index 0
      foreach part [bisect [lmap iterm $members {list {*}[iterm_xy $iterm] $iterm}] \
                      [expr {([llength $members] + 1) / 2}] 1e9] {
        lappend queue [list ${name}_$index [lmap item $part {lindex $item 2}]]
        incr index
      }
    }
  }
  set fine $fitted

  # Extent of the fine taps, whose centroids the branches reach
  set xs [lmap iterms [dict values $fine] {lindex [centroid $iterms] 0}]
  set west_x [tcl::mathfunc::min {*}$xs]
  set east_x [tcl::mathfunc::max {*}$xs]
  set trunk_y [band_middle $west_x $east_x 10.0]

  # Root
  # The mux takes the domain's clock from one short edge and scan_clk from the
  # east edge. It stands where its arms need the fewest trunk stages, at
  # least two a side as the branches have. Of those places it takes the one
  # where the slower of the two clocks reaches the farthest tap soonest,
  # counting 0.26 ns for each stage and 0.22 ns for each mm that a stage
  # drives (run 6 at ss), and then the one with the shortest longest stage,
  # which sets the slew. Placed without the lines, the clk_smp mux went to
  # x = 1168 um and scan_clk then ran 6.2 mm to the farthest clk_smp tap
  # (run 12). Placed by that estimate alone, the clk_sys mux went 2.1 mm from
  # its west taps with three stages on that side, and its registers came
  # 0.85 ns later (run 37, trial a). The extent is that of the taps as cut to
  # size: taken from the slices before, it put the clk_sys mux 2450 um from
  # its farthest west tap (run 36).
  set sources [list [lindex [port_place $clock] 0] [lindex [port_place scan_clk] 0]]
  set best {}
  for {set x [expr {ceil($west_x)}]} {$x <= $east_x} {set x [expr {$x + 1.0}]} {
    set latest 0.0
    set longest 0.0
    set stages 0
    foreach pin_x $sources {
      set line [expr {abs($pin_x - $x)}]
      set line_stages [expr {max(1, int(ceil($line / $line_step)))}]
      foreach arm [list [expr {$x - $west_x}] [expr {$east_x - $x}]] {
        set arm_stages [expr {max(2, int(ceil($arm / $trunk_step)))}]
        set delay [expr {0.26 * ($line_stages + $arm_stages) + 0.22 * ($line + $arm) / 1000.0}]
        set latest [expr {max($latest, $delay)}]
        set longest [expr {max($longest, $arm / $arm_stages)}]
        set stages [expr {max($stages, $arm_stages)}]
      }
    }
    set score [list $stages $latest $longest]
    if {![llength $best] || [score_less $score [lrange $best 0 2]]} {
      set best [list {*}$score $x]
    }
  }
  set root_x [lindex $best 3]

  # Controller beside the root of its trunk
  set cells [controller_cells $prefix]
  foreach inst $cells {
    $inst setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu [expr {$trunk_y + 5.0}]]
    $inst setPlacementStatus PLACED
  }

  # Branches
  # Seen from the mux, the taps of each side are taken from the farthest in,
  # at most branch_taps at a time over at most tap_span. A branch is a chain of
  # trunk stages in at least two equal steps of at most trunk_step out to its farthest
  # tap, and its last wire passes its taps. The branches of a side share
  # their first stage, a head buffer at the mux for every head_branches of
  # them, so the mux drives a few buffers only and near taps pass as many
  # stages as far ones. A head of twelve branches left 0.504 ns of slew at
  # their inputs in sign-off's extraction (run 19).
  set sides [dict create]
  dict for {tap iterms} $fine {
    set x [lindex [centroid $iterms] 0]
    dict lappend sides [expr {$x < $root_x ? "west" : "east"}] [list [expr {abs($x - $root_x)}] $tap $x]
  }
  set trunk_nets [list $root_net]
  set tap_nets {}
  set heads [dict create]
  dict for {side entries} $sides {
    set sign [expr {$side eq "west" ? -1 : 1}]
    set branches {}
    set current {}
    foreach entry [lsort -real -decreasing -index 0 $entries] {
      if {[llength $current] == $::branch_taps
          || ([llength $current] && [lindex $current 0 0] - [lindex $entry 0] > $::tap_span)} {
        lappend branches $current
        set current {}
      }
      lappend current $entry
    }
    lappend branches $current
    set index 0
    foreach branch $branches {
      set reach [lindex $branch 0 0]
      set stages [expr {max(2, int(ceil($reach / $trunk_step)))}]
      set points {}
      for {set k 0} {$k < $stages} {incr k} {
        lappend points [list [expr {$root_x + $sign * $reach * $k / $stages}] $trunk_y]
      }
      set head $side[expr {$index / $::head_branches}]
      if {![dict exists $heads $head]} {
        set head_nets [buffer_chain ${clock}_trunk_${head}_head $::trunk_stage $root_net [stage_points [lrange $points 0 0]]]
        dict set heads $head [lindex $head_nets end]
        lappend trunk_nets {*}$head_nets
      }
      set chain [buffer_chain ${clock}_trunk_${side}$index [stage_cells [expr {$stages - 1}]] \
                   [dict get $heads $head] [stage_points [lrange $points 1 end]]]
      lappend trunk_nets {*}$chain
      foreach entry $branch {
        lassign $entry distance tap x
        set iterms [dict get $fine $tap]
        lassign [centroid $iterms] tx ty
        set place [list $x [expr {$ty >= $trunk_y ? $trunk_y + 5.0 : $trunk_y - 5.0}]]
        lappend tap_nets [local_tree $clock $tap [lindex $chain end] $place $iterms]
        puts [format "%-8s tap %-18s %5d sinks at %7.1f %6.1f, branch %s%d of %d stages" \
          $clock $tap [llength $iterms] $tx $ty $side $index $stages]
      }
      incr index
    }
  }

  puts [format "%-8s mux at %7.1f %6.1f" $clock $root_x $trunk_y]
  list $tap_nets [list $root_x $trunk_y] $mux $trunk_nets
}

lassign [build_domain clk_smp $trunk_step $line_step $tap_span $smallest_tap] smp_taps smp_root smp_mux smp_trunk
lassign [build_domain clk_sys $trunk_step $line_step $tap_span $smallest_tap] sys_taps sys_root sys_mux sys_trunk

# Raw clocks
# Each fast clock port drives its controller's own flops and clock gate
# through a buffered line, whose first buffer is the port buffer. The last
# buffer stands at the controller: one a step short of it left 316 ps of
# clock slew at tt on the controller's own flops. The stages before it that
# drive the long wires are pairs of inverters, which take about a third less
# than a clkbuf_16 over 1 mm at ss.
proc port_line {port target trunk_cell trunk_step {type CLOCK}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set px [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set py [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set core [$block getCoreArea]
  set inward [expr {$px < [um [$core xMin]] + 1.0 ? 15.0 : -15.0}]
  set start [list [expr {$px + $inward}] $py]
  set loads [lmap iterm [$net getITerms] {set iterm}]
  if {$type ne "CLOCK"} {
    set loads {}
  }
  set points [list $start {*}[line_points $start $target $trunk_step]]
  set cells [list $trunk_cell]
  if {[llength $points] % 2 == 1} {
    set cells [concat [lrepeat [expr {[llength $points] - 1}] $::line_cell] $trunk_cell]
  }
  set nets [buffer_chain ${port}_line $cells $net $points $type]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect [lindex $nets end]
  }
  return $nets
}

set smp_line [port_line clk_smp $smp_root $trunk_cell $line_step]
set sys_line [port_line clk_sys $sys_root $trunk_cell $line_step]

# Scan clock
# One line runs from the east pin to the clk_sys controller and on to the
# clk_smp controller. The branch into the clk_sys mux gets its delay once the
# trees stand (tree_repair.tcl).
set to_sys [port_line scan_clk $sys_root $trunk_cell $line_step]
set sys_branch [lindex $to_sys end]
set to_smp [buffer_chain scan_clk_west $trunk_cell $sys_branch [lrange [line_points $sys_root $smp_root $trunk_step] 0 end-1]]
if {![llength $to_smp]} {
  set to_smp [list $sys_branch]
}
[$smp_mux findITerm A1] disconnect
[$smp_mux findITerm A1] connect [lindex $to_smp end]
[$sys_mux findITerm A1] disconnect
[$sys_mux findITerm A1] connect $sys_branch

# scan_en into the controllers
# Its bound into each controller's synchronizer counts from the pin, and the
# scan enable tree reached them only after twenty levels (0.4 ns over the
# bound at global route). The controllers' scan_en pins leave the tree for a
# line of their own from the pin, past the clk_sys controller to the clk_smp
# one, built as scan_clk's line is, so that the mux selects follow scan_en
# about as late as scan_clk reaches the muxes. Repair built the tree with
# inverters, so each pin comes with its polarity.
proc controller_loads {net members {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $members $inst]} {
      lappend loads [list $iterm $parity]
    } elseif {[regexp $::buffer_pattern $master]} {
      lappend loads {*}[controller_loads [[$inst findITerm X] getNet] $members $parity]
    } elseif {[regexp $::inverter_pattern $master]} {
      lappend loads {*}[controller_loads [[$inst findITerm Y] getNet] $members [expr {1 - $parity}]]
    }
  }
  return $loads
}

# A tree buffer or inverter left without loads goes, up the tree
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inst [[driver_iterm $net] getInst]
  if {![regexp "$::buffer_pattern|$::inverter_pattern" [[$inst getMaster] getName]]} {
    error "net [$net getName] lost its loads, and its driver [$inst getName] is no buffer"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbNet_destroy $net
  odb::dbInst_destroy $inst
  remove_unloaded $input
}

set members [dict create]
foreach inst [controller_cells u_occ_smp.] {
  dict set members $inst smp
}
foreach inst [controller_cells u_occ_sys.] {
  dict set members $inst sys
}
set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_en_loads [controller_loads $scan_en_net $members]
set scan_en_line [port_line scan_en $sys_root $trunk_cell $line_step SIGNAL]
set scan_en_sys [lindex $scan_en_line end]
set scan_en_west [buffer_chain scan_en_west $trunk_cell $scan_en_sys [lrange [line_points $sys_root $smp_root $trunk_step] 0 end-1] SIGNAL]
set scan_en_ends [dict create smp [expr {[llength $scan_en_west] ? [lindex $scan_en_west end] : $scan_en_sys}] sys $scan_en_sys]
foreach entry $scan_en_loads {
  lassign $entry iterm parity
  set domain [dict get $members [$iterm getInst]]
  set old_net [$iterm getNet]
  $iterm disconnect
  if {$old_net ne $scan_en_net} {
    remove_unloaded $old_net
  }
  if {$parity && ![dict exists $scan_en_ends ${domain}_inverted]} {
    set place [expr {$domain eq "smp" ? $smp_root : $sys_root}]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] scan_en_${domain}_inverter]
    $inst setLocation [ord::microns_to_dbu [lindex $place 0]] [ord::microns_to_dbu [expr {[lindex $place 1] - 10.0}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create [ord::get_db_block] scan_en_${domain}_inverted]
    [$inst findITerm A] connect [dict get $scan_en_ends $domain]
    [$inst findITerm Y] connect $output
    dict set scan_en_ends ${domain}_inverted $output
  }
  $iterm connect [dict get $scan_en_ends [expr {$parity ? "${domain}_inverted" : $domain}]]
}
puts "scan_en: [llength $scan_en_loads] controller pins on a line of [expr {[llength $scan_en_line] + [llength $scan_en_west]}] buffers"

# Mux selects
# Synthesis shares one AND of scan_mode and scan_en between both muxes, and
# repair hung its scan_en input at the end of the scan enable tree: on run
# 22's layout the select changed 9.4 ns after scan_en at ss, and scan_clk
# reached the mux after 1.4 ns. Each mux gets an AND of its own beside it,
# fed from the scan_en line's end for its domain, so that its select follows
# scan_en about as late as scan_clk arrives.
proc traced_source {net {parity 0}} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [list [[lindex $bterms 0] getName] $parity $net]
  }
  set inst [[driver_iterm $net] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp $::buffer_pattern $master]} {
    return [traced_source [[$inst findITerm A] getNet] $parity]
  }
  if {[regexp $::inverter_pattern $master]} {
    return [traced_source [[$inst findITerm A] getNet] [expr {1 - $parity}]]
  }
  list "" $parity $net
}

set old_select ""
foreach mux [list $smp_mux $sys_mux] {
  lassign [traced_source [[$mux findITerm S] getNet]] port parity net
  set gate [[driver_iterm $net] getInst]
  if {$port ne "" || $parity || ![regexp {__and2_\d+$} [[$gate getMaster] getName]]} {
    error "the select of [$mux getName] comes from [$gate getName], not from an AND gate"
  }
  if {$old_select ne "" && $gate ne $old_select} {
    error "the muxes take their selects from different gates"
  }
  set old_select $gate
}
set mode_net ""
set enable_net ""
foreach pin {A B} {
  set input [[$old_select findITerm $pin] getNet]
  lassign [traced_source $input] port parity
  if {$parity} {
    error "[$old_select getName]/$pin takes $port inverted"
  }
  if {$port eq "scan_mode"} {
    set mode_net $input
  } elseif {$port eq "scan_en"} {
    set enable_net $input
  }
}
if {$mode_net eq "" || $enable_net eq ""} {
  error "[$old_select getName] does not take both scan_mode and scan_en"
}
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_4]
# Buffers and inverters between a select and the old gate, once unloaded
proc remove_select_line {net gate} {
  while {![llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    set inst [[driver_iterm $net] getInst]
    if {$inst eq $gate} {
      return
    }
    if {![regexp "$::buffer_pattern|$::inverter_pattern" [[$inst getMaster] getName]]} {
      error "[$inst getName] drives a mux select and is no buffer"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $input
  }
}

foreach {domain mux} [list smp $smp_mux sys $sys_mux] {
  set old_net [[$mux findITerm S] getNet]
  [$mux findITerm S] disconnect
  remove_select_line $old_net $old_select
  set gate [odb::dbInst_create [ord::get_db_block] $and_master scan_select_${domain}_gate]
  set box [$mux getBBox]
  $gate setLocation [expr {[$box xMin] - [ord::microns_to_dbu 10.0]}] [expr {[$box yMin] + [ord::microns_to_dbu 5.44]}]
  $gate setPlacementStatus PLACED
  set select [odb::dbNet_create [ord::get_db_block] scan_select_$domain]
  [$gate findITerm A] connect [dict get $scan_en_ends $domain]
  [$gate findITerm B] connect $mode_net
  [$gate findITerm X] connect $select
  [$mux findITerm S] connect $select
  $select setDoNotTouch 1
  $gate setDoNotTouch 1
}
set old_output [[lindex [lmap iterm [$old_select getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
if {[llength [lmap iterm [$old_output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
  error "[$old_select getName] still drives other loads"
}
odb::dbNet_destroy $old_output
odb::dbInst_destroy $old_select
remove_unloaded $enable_net
puts "scan_en: each mux select from an AND on the scan_en line"

# Scan enable tree
# Repair built scan_en's net to the scan enable pins as chains of up to forty
# inverters, 10.7 ns from the pin to the last of them at ss (run 24). The
# window in which the tester may change scan_en ends where the first shift
# edge after it reaches the registers, so the tree is rebuilt like a clock
# tree without balance: a spine of inverters from the pin along the middle
# band, up to four buffers at each spine node, and groups and leaves among
# the scan flops. Its cells stay as built, as the reset lines do. Leaves of
# up to 24 scan enables take a clkbuf_8: leaves of 32 on clkbuf_16 stood
# among the SRAM capture registers and pushed one 103 um from its read data
# pin, over the 100 um that the pin's load limit allows (run 24).
set enable_leaf_size 24
set enable_leaf_span 80.0
set enable_leaf_cell sky130_fd_sc_hd__clkbuf_8
set enable_group_size 8
set enable_group_span 400.0
set enable_node_size 5
set enable_step 750.0

proc enable_loads {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_en_line_buffer_* [$inst getName]]} {
      continue
    }
    if {[regexp $::buffer_pattern $master]} {
      set next $parity
      set output [[$inst findITerm X] getNet]
    } elseif {[regexp $::inverter_pattern $master]} {
      set next [expr {1 - $parity}]
      set output [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$parity} {
      lappend loads $iterm
      continue
    } else {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master, [expr {$parity ? "inverted" : "true"}]), which is no scan enable"
    }
    if {$output ne "NULL"} {
      lappend loads {*}[enable_loads $output $next]
      foreach load [$output getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

proc group_center {group} {
  list [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}] \
       [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
}

set enable_pins [enable_loads $scan_en_net]
set enable_nets {}
set leaves {}
set index 0
foreach leaf [bisect [lmap iterm $enable_pins {list {*}[iterm_xy $iterm] $iterm}] $enable_leaf_size $enable_leaf_span] {
  lassign [centroid [lmap item $leaf {lindex $item 2}]] x y
  lappend leaves [list $x $y [lmap item $leaf {lindex $item 2}] $index]
  incr index
}
set groups {}
set index 0
foreach group [bisect $leaves $enable_group_size $enable_group_span] {
  lassign [group_center $group] x y
  lappend groups [list $x $y $group $index]
  incr index
}

# Spine from the pin westwards, of inverters a step apart as on the clock
# lines, so every other node carries scan_en inverted. It runs 60 um north of
# the band's middle, clear of the clock trunks, whose tap buffers stand 5 um
# off it, and of the reset lines 20 um south of it.
lassign [port_place scan_en] pin_x pin_y
set west_x [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 0}]]
set spine_y [expr {[band_middle $west_x $pin_x 10.0] + 60.0}]
set start [list [expr {$pin_x - 15.0}] $pin_y]
set spine_points [list $start {*}[line_points $start [list [expr {$pin_x - 15.0}] $spine_y] $enable_step]]
lappend spine_points {*}[line_points [lindex $spine_points end] [list $west_x $spine_y] $enable_step]
set spine [buffer_chain scan_en_spine $line_cell $scan_en_net $spine_points SIGNAL]
lappend enable_nets {*}$spine

# Each group hangs on the spine node nearest to it, through the node's tap
# and a node buffer for up to five groups north or south of the band and east
# or west of the node: a node buffer of eight groups left 0.50 ns of slew at
# their inputs at ss (run 24). The tap keeps the spine's load light, and is an
# inverter where it must undo the node's inversion. A node buffer stands
# among its groups, so that few wires meet at the band: with the node
# buffers at the spine, their wires met there and the global route
# overflowed beside the clock trunks (run 24).
set node_loads [dict create]
foreach group $groups {
  lassign $group x y
  set node 1
  set nearest Inf
  for {set i 1} {$i < [llength $spine_points]} {incr i} {
    set distance [expr {hypot([lindex $spine_points $i 0] - $x, [lindex $spine_points $i 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set node $i
    }
  }
  lassign [lindex $spine_points $node] node_x node_y
  set quarter [expr {$y >= $node_y ? "north" : "south"}][expr {$x >= $node_x ? "east" : "west"}]
  dict lappend node_loads [list $node $quarter] $group
}
# Each node has a tap for its north half and one for its south half. One tap
# for nine node buffers over 920 um came to 0.494 ns of slew at the farthest
# at ss in sign-off's extraction (run 27), against the 0.5 ns limit.
set taps [dict create]
set node_buffers 0
dict for {key node_groups} $node_loads {
  lassign $key node quarter
  set half [string range $quarter 0 4]
  if {![dict exists $taps $node $half]} {
    lassign [lindex $spine_points $node] node_x node_y
    set cell [expr {$node % 2 ? $trunk_cell : $line_cell}]
    set offset [expr {$half eq "north" ? 10.0 : -10.0}]
    set tap_net [lindex [buffer_chain scan_en_tap_${node}_$half $cell [lindex $spine $node] \
      [list [list $node_x [expr {$node_y + $offset}]]] SIGNAL] end]
    dict set taps $node $half $tap_net
    lappend enable_nets $tap_net
  }
  set part 0
  foreach chunk [bisect $node_groups $enable_node_size Inf] {
    lassign [group_center $chunk] x y
    set node_net [lindex [buffer_chain scan_en_node_${node}_${quarter}_$part $trunk_cell [dict get $taps $node $half] [list [list $x $y]] SIGNAL] end]
    lappend enable_nets $node_net
    incr node_buffers
    incr part
    foreach group $chunk {
      lassign $group gx gy members group_index
      set group_net [lindex [buffer_chain scan_en_group_$group_index $trunk_cell $node_net [list [list $gx $gy]] SIGNAL] end]
      lappend enable_nets $group_net
      foreach leaf $members {
        lassign $leaf lx ly pins leaf_index
        set leaf_net [lindex [buffer_chain scan_en_leaf_$leaf_index $enable_leaf_cell $group_net [list [list $lx $ly]] SIGNAL] end]
        lappend enable_nets $leaf_net
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }
  }
}
$scan_en_net setDoNotTouch 1
foreach net $enable_nets {
  $net setDoNotTouch 1
  [[driver_iterm $net] getInst] setDoNotTouch 1
}
puts [format "scan_en: %d scan enables in %d leaves, %d groups, %d node buffers on a spine of %d inverters" \
  [llength $enable_pins] [llength $leaves] [llength $groups] $node_buffers [llength $spine]]
global_connect

# Trunk rule and hold
# Repair leaves the trunks, lines and their buffers as
# built; the muxes stay free. Only the trunks take the wide rule. The lines
# from the pins each carry their clock to one place, and the wide rule on
# them took tracks that global routing lacked over the bins.
foreach net [concat $smp_trunk $sys_trunk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [concat $smp_trunk $sys_trunk $smp_line $sys_line $to_sys $to_smp $scan_en_line $scan_en_west] {
  $net setDoNotTouch 1
  set driver [[driver_iterm $net] getInst]
  if {$driver ne $smp_mux && $driver ne $sys_mux} {
    $driver setDoNotTouch 1
  }
}
