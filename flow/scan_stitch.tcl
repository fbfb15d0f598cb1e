# Scan chains stitched by location after the first global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc

set block [ord::get_db_block]
set chain_count 16
set band_height 25.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock domain of a flop is the clock controller, or the clock port, that
# its clock pin leads back to through buffers, inverters and gates.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match u_occ_smp* $name]} {
      return clk_smp
    }
    if {[string match u_occ_sys* $name]} {
      return clk_sys
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain ni {clk_smp clk_sys}} {
    error "scan flop [$inst getName] is clocked from '$domain', not clk_smp or clk_sys"
  }
  dict lappend flops $domain [list $inst {*}[location $inst]]
}
set smp_count [llength [dict get $flops clk_smp]]
set sys_count [llength [dict get $flops clk_sys]]

# Chains per domain, so that the longest chain is as short as it can be
set best_length Inf
for {set sys_chains 1} {$sys_chains < $chain_count} {incr sys_chains} {
  set smp_chains [expr {$chain_count - $sys_chains}]
  set length [expr {max(($smp_count + $smp_chains - 1) / $smp_chains, ($sys_count + $sys_chains - 1) / $sys_chains)}]
  if {$length < $best_length} {
    set best_length $length
    set chains_of [dict create clk_smp $smp_chains clk_sys $sys_chains]
  }
}
# The constraints time scan pins 0 to 13 on clk_smp and 14 and 15 on clk_sys.
if {[dict get $chains_of clk_smp] != 14} {
  error "the flop counts ($smp_count clk_smp, $sys_count clk_sys) call for [dict get $chains_of clk_smp] clk_smp chains, and the constraints list 14"
}

# Order
# A domain's flops are cut into strips of equal count from west to east, and
# each strip is walked in bands from south to north, turning at each band.
set band [ord::microns_to_dbu $band_height]
set chains {}
foreach domain {clk_smp clk_sys} {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set count [llength $members]
  set strips [dict get $chains_of $domain]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set walk {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend walk [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 2 $walk]
    lappend chains [list $domain [lmap step $walk {lindex $step 0}]]
  }
}

proc output_net {flop} {
  set iterm [$flop findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A net that drives nothing goes, and with it a driver that drives nothing
# else, back to the tie cell.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Stitch
# The last flop of a chain drives scan_out, so it must not drive a port
# already; such a flop moves to the middle of its chain.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain domain position instance"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set tail [llength $members]
  while {[llength [[output_net [lindex $members end]] getBTerms]] > 0} {
    set members [linsert [lrange $members 0 end-1] [expr {$tail / 2}] [lindex $members end]]
    incr tail -1
    if {$tail == 0} {
      error "every flop of chain $index drives a port"
    }
  }

  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $members {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $flop]
    puts $listing "$index $domain $position [$flop getName]"
    incr position
  }

  # scan_out leaves its tie-low for the chain's last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tie_net ne "NULL"} {
    remove_dead_net $tie_net
  }
  puts [format "chain %2d  %s  %5d flops" $index $domain [llength $members]]
  incr index
}
close $listing

write_db $::env(RESULTS_DIR)/3_1_scan_stitch.odb
