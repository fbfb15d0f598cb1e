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
# A routed database is timed on the SPEF of its corner, extracted with the
# kit's rules of that corner and named by CHECK_SPEF. A routed database without
# one fails, since the flow's own SPEF beside it is one nominal extraction for
# every corner. A globally routed database is estimated from its routes, and a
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
if {$routed} {
  if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
    error "routed database $layout_db and no SPEF of corner $corner (CHECK_SPEF)"
  }
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    error "no SPEF $spef for the routed database $layout_db at corner $corner"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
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
