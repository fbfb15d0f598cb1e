# Liberty view read back into the timer, in a top that holds only the block

set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_LIBERTY)

# Top netlist
# One port for each of the view's pins, buses by their name
set widths {}
set directions {}
foreach pin [get_lib_pins $::env(HANDOFF_LIBRARY)/uqrx/*] {
  set name [get_name $pin]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [get_property $pin direction]
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
}
if {![dict size $widths]} {
  error "$::env(HANDOFF_LIBERTY) has no cell uqrx with pins"
}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set netlist [file rootname $::env(HANDOFF_ARC_FIGURES)].v
set stream [open $netlist w]
puts $stream "module view_top ([join [dict keys $widths] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  uqrx u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design view_top

# Clocks and derates
# The view's check arcs carry the block's derates already, while its delay
# arcs are bare and take the top's. The top therefore gets the clocks and the
# design-wide derates of the block's SDC, and nothing else of it, since the
# rest names the block's own cells.
set sdc [open $::env(HANDOFF_SDC)]
set taken 0
foreach line [split [read $sdc] \n] {
  set line [string trim $line]
  if {[regexp {^create_clock } $line] ||
      [regexp {^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$} $line]} {
    eval $line
    incr taken
  }
}
close $sdc
if {![llength [all_clocks]]} {
  error "$::env(HANDOFF_SDC) gave the top no clock"
}
puts "$taken lines taken from $::env(HANDOFF_SDC)"
set_propagated_clock [all_clocks]

source handoff/arc_probes.tcl
