# Delays of the routed netlist at one corner, for the controller simulation
# No SDC is read: the testbench drives every input with a sharp edge, and case
# analysis would leave out the arcs that the mode pins switch off.

set corner_libs {ss ss_100C_1v60 ff ff_n40C_1v95}
set corner $::env(SDF_CORNER)
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(SDF_SRAM_VIEWS)/$sram.lib
}
read_verilog $::env(SDF_NETLIST)
link_design uqrx
read_spef $::env(SDF_SPEF)

write_sdf -no_timestamp -no_version -digits 4 $::env(SDF_FILE).part
file rename -force $::env(SDF_FILE).part $::env(SDF_FILE)
