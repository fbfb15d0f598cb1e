# Hand-off netlist of the routed block, antenna diodes included

read_db $::env(HANDOFF_DB)

# Cells left out
# The flow's netlist leaves out every master of a physical-only LEF class,
# and the antenna diodes (CORE ANTENNACELL) with them, although each diode's
# pin sits on a signal net that the SPEF and the GDS carry. Here a master is
# left out only when none of its instances has a signal connection: fill,
# taps and decaps. A master with both kinds of instance stops the write,
# since the writer can only leave out whole masters.
set connected {}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      set signal 1
      break
    }
  }
  if {$signal} {
    dict incr connected $master
  } else {
    dict incr unconnected $master
  }
}

foreach master [dict keys $unconnected] {
  if {[dict exists $connected $master]} {
    error "$master: [dict get $connected $master] instances with a signal connection and\
      [dict get $unconnected $master] without"
  }
}
dict for {master count} $unconnected {
  puts "left out: $master $count"
}
puts "written: [tcl::mathop::+ 0 {*}[dict values $connected]] instances of [dict size $connected] masters"

write_verilog -remove_cells [dict keys $unconnected] $::env(HANDOFF_NETLIST)
