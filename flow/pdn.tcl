# Power grid: met1 rails, met4 straps north-south, met5 straps east-west

# Supply pins
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run out to the west and east edges, where the chip's grid
# meets them (supply_pins.tcl).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The SRAMs bring vccd1 and vssd1 up as met4 bars along their west and east
# faces. The core's met5 straps run on over each SRAM and drop onto those bars.
# The grid's halo stays inside the rows' 10 um halo, so that the met4 straps
# still reach the rails of the rows next to the SRAM.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend sram_masters "^[$master getName]\$"
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE -halo 5
add_pdn_connect -grid sram -layers {met4 met5}
