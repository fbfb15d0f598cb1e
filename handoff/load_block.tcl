# Routed block at one corner, from the hand-off SDC and SPEF

# Liberty
# One corner only in each session: with several loaded, the fast corner's
# views and reports take delays of the slow one. The SRAMs have a typical view
# only, which serves both corners.
set corner $::env(HANDOFF_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(HANDOFF_SRAM_VIEWS)/$sram.lib
}

# Layout
foreach name {HANDOFF_DB HANDOFF_SDC HANDOFF_SPEF} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
read_db $::env(HANDOFF_DB)

# Constraints and parasitics
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
