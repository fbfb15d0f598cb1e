# Hold repair on the routed layout in shift mode

# While shifting, both domains run on scan_clk through trees of different
# insertion, and the crossings, which the functional constraints bound and
# free of hold, become paths of one clock into flops whose D pins sign-off
# still times. The flow's constraints leave their hold to the functional
# exceptions, and sign-off found 146 of them short by up to 0.71 ns at ss.
# This round times the layout with the shift-mode constraints of sign-off and
# repairs hold alone; setup has the 40 ns shift period. Sign-off read the
# worst hold of run 6 at +0.005 ns where the flow read +0.140 ns, so the
# round keeps 0.15 ns in hand.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] routed_repair.tcl]
set ::clock_tree_built 1
load_design 5_2_eco.odb 5_2_shift.sdc
source [file join [file dirname [info script]] cell_padding.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_summary "Shift mode before repair (extracted)"

set before [eco_cells]
global_route -start_incremental
repair_timing -hold -hold_margin 0.15 -skip_cell_moves
eco_route $before

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_summary "Shift mode after repair (extracted)"

log_cmd write_db $::env(RESULTS_DIR)/5_2_route.odb
log_cmd write_sdc $::env(RESULTS_DIR)/5_2_route.sdc
