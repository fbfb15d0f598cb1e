# Scan flop swap after the power grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# The clock controllers' own flops run on the raw fast clock, and a
# synchronizer's first stage must never end a chain: both stay plain flops.
proc keeps_plain_flop {name} {
  expr {[string match u_occ_smp* $name] || [string match u_occ_sys* $name]
    || [string match *first_stage* $name]}
}

# The twin of the same drive, else the nearest stronger one
proc scan_twin {kind drive} {
  set db [ord::get_db]
  foreach strength [lsort -integer [list $drive 1 2 4]] {
    if {$strength < $drive} {
      continue
    }
    set master [$db findMaster sky130_fd_sc_hd__s${kind}_$strength]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no scan twin for ${kind}_$drive"
}

# Swap
# odb swaps a master only for one with the same pins, so each flop is made
# anew under its own name and joined to its old nets.
set swapped [dict create]
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master -> kind drive]} {
    continue
  }
  set name [$inst getName]
  if {[keeps_plain_flop $name]} {
    incr kept
    continue
  }
  set twin [scan_twin $kind $drive]
  set dont_touch [$inst isDoNotTouch]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $links {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  $flop setDoNotTouch $dont_touch
  dict incr swapped "$master -> [$twin getName]"
}
global_connect

dict for {swap count} $swapped {
  puts [format "%6d  %s" $count $swap]
}
puts "Scan flops: [tcl::mathop::+ 0 {*}[dict values $swapped]], plain flops kept: $kept"

write_db $::env(RESULTS_DIR)/2_5_scan_swap.odb
