# One hand-off SDC read alone on the block's netlist

set corner_libs {ss ss_100C_1v60 ff ff_n40C_1v95}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(CHECK_SRAM_VIEWS)/$sram.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design uqrx

# A file that the SDC sources stops the read.
rename ::source ::check_source
proc ::source {path args} {
  puts "check: the SDC sources $path"
  error "the SDC sources $path"
}

puts "check: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "check: read_sdc stopped: $message"
}
puts "check: read"

puts "check: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "check: setup"
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks
puts "check: end"
