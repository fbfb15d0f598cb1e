# Clock trees built by script, then balance and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_trunks.tcl]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Legal places for the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] cell_padding.tcl]
detailed_placement

source [file join [file dirname [info script]] tree_repair.tcl]
check_placement -verbose

write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
write_db $::env(RESULTS_DIR)/4_1_cts.odb
