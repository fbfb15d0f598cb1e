# Hold repair on the routed layout in shift mode

# While shifting, both domains run on scan_clk through trees of different
# insertion, and the crossings, which the functional constraints bound and
# free of hold, become paths of one clock into flops whose D pins sign-off
# still times. The flow's constraints leave their hold to the functional
# exceptions, and sign-off found 146 of them short by up to 0.71 ns at ss.
# This round times the layout with the shift-mode constraints of sign-off and
# repairs hold alone; setup has the 40 ns shift period. A margin of 0.15 ns
# put delay cells of 1.2 ns on the D pins of configuration registers, whose
# functional setup then missed by 0.77 and 0.42 ns (runs 12 and 13), so the
# margin stays at 0.05 ns, with which sign-off read +0.005 ns in run 6.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair.tcl]
set ::clock_tree_built 1
load_design 5_2_eco.odb 5_2_shift.sdc
source [file join [file dirname [info script]] cell_padding.tcl]
set_propagated_clock [all_clocks]

# Repair aims at 0.45 ns of slew where the SDC allows 0.5 ns. Sign-off's own
# extraction read up to 6 ps more than this stage's on eight pins that the
# stage had left just under the limit (run 15).
set_max_transition 0.45 [current_design]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_summary "Shift mode before repair (extracted)"

set before [eco_cells]
global_route -start_incremental
# Shift-mode hold misses are tens of picoseconds, so the long delay cells
# stay out of this repair. A dlygate4sd3 on a register's D pin, shared with a
# functional path, took 1.2 ns of func setup at ss (run 36).
set long_delays [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd2_1 */sky130_fd_sc_hd__dlygate4sd3_1
  */sky130_fd_sc_hd__dlymetal6s4s_1 */sky130_fd_sc_hd__dlymetal6s6s_1 */sky130_fd_sc_hd__clkdlybuf4s50_*}]
set_dont_use $long_delays
repair_timing -hold -hold_margin 0.05 -skip_cell_moves
unset_dont_use $long_delays
eco_route $before

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_summary "Shift mode after repair (extracted)"

# Slew after the hold cells
# Hold cells and their rerouted nets left pins over the slew limit (run 13).
set round 0
while {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 && $round < 3} {
  incr round
  set before [eco_cells]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  eco_route $before
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  eco_summary "Shift mode after slew round $round (extracted)"
}

log_cmd write_db $::env(RESULTS_DIR)/5_2_route.odb
log_cmd write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
