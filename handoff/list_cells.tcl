# Cells of the routed database with a signal connection, and the antenna diodes with their nets

read_db $::env(HANDOFF_DB)

set stream [open $::env(HANDOFF_CELLS).part w]
puts $stream "# Read from $::env(HANDOFF_DB) by handoff/list_cells.tcl."
puts $stream "# cell NAME MASTER: an instance with at least one signal pin on a net"
puts $stream "# diode NAME MASTER PIN NET: each signal pin of a CORE ANTENNACELL instance"
puts $stream "# left_out MASTER COUNT: instances without any signal connection"
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  set signal [llength [lsearch -all -inline -exact -not [lmap {pin net} $pins {set net}] -]]
  if {$signal} {
    puts $stream "cell [$inst getName] [$master getName]"
  } else {
    dict incr left_out [$master getName]
  }
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    foreach {pin net} $pins {
      puts $stream "diode [$inst getName] [$master getName] $pin $net"
    }
  }
}
dict for {master count} $left_out {
  puts $stream "left_out $master $count"
}
close $stream
file rename -force $::env(HANDOFF_CELLS).part $::env(HANDOFF_CELLS)
