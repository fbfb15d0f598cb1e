# Layout session at one corner and one mode

# Liberty
# The SRAMs have a typical view only, which serves both corners.
set corner $::env(CHECK_CORNER)
set corner_libs {slow ss_100C_1v60 fast ff_n40C_1v95}
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__[dict get $corner_libs $corner].lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(CHECK_SRAM_VIEWS)/$sram.lib
}

# Layout
set layout_db $::env(CHECK_DB)
if {![file exists $layout_db]} {
  error "no layout database $layout_db"
}
read_db $layout_db
set block [ord::get_db_block]

# Constraints
set mode $::env(CHECK_MODE)
read_sdc constraints/uqrx_$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics
# A SPEF written beside the database wins. A routed database without one is
# extracted here, a globally routed one is estimated from its routes, and a
# placed one from its placement.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}
set spef [file rootname $layout_db].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  if {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
  }
}
puts "parasitics: $parasitics"
