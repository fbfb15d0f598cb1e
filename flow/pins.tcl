# Pins on the short edges: samples west, host link and test east

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_scan_stitch.odb 2_floorplan.sdc

set west [lmap port [get_ports {clk_smp rst_smp_n smp_i* smp_q*}] {get_full_name $port}]
set east [lmap port [get_ports {clk_sys rst_sys_n host_* scan_*}] {get_full_name $port}]

# Every signal port has its edge
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $west && $name ni $east} {
    error "port $name has no edge"
  }
}

# Clock pins and rst_sys_n level with the trunks
# Placed freely, the clock pins went to the top corners, and each line to its
# controller ran 600 um more, up the edge, with a buffer stage more. The
# joint reset's release from rst_sys_n runs the length of the strip, and from
# a bottom corner it missed recovery by 0.07 ns at ss.
set die [[ord::get_db_block] getDieArea]
set middle [expr {[ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]}]
set pitch 4.08
foreach {port edge offset} {clk_smp left 0 clk_sys right 0 scan_clk right 1 scan_en right -1 rst_sys_n right -2} {
  set x [expr {$edge eq "left" ? 0.0 : [ord::dbu_to_microns [$die xMax]]}]
  place_pin -pin_name $port -layer $::env(IO_PLACER_H) -location [list $x [expr {$middle + $offset * $pitch}]] \
    -force_to_die_boundary
}

# Host link level with its fence
set host [lmap port [get_ports host_*] {get_full_name $port}]
set fence [[ord::get_db_block] findRegion host]
if {$fence eq "NULL"} {
  error "no host link fence"
}
set fence [lindex [$fence getBoundaries] 0]
set host_span [ord::dbu_to_microns [$fence yMin]]-[ord::dbu_to_microns [$fence yMax]]

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:$host_span -pin_names $host
set_io_pin_constraint -region right:* -pin_names [lmap port $east {if {$port in $host} continue; set port}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
