# Place and route, with every clock at full rate and the scan pins free

# Pin clocks
create_clock -name clk_smp_pin -period 8.928 [get_ports clk_smp]
create_clock -name clk_sys_pin -period 10.0 [get_ports clk_sys]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Controller outputs
# With the scan pins free, each controller's mux passes both its fast clock
# and scan_clk. Each gets a clock of its own at the mux output, so that the
# domains keep the names clk_smp and clk_sys and shift paths get their own.
set smp_mux [get_pins u_occ_smp.u_mux.u_cell/X]
create_generated_clock -name clk_smp -source [get_ports clk_smp] -master_clock clk_smp_pin -combinational $smp_mux
create_generated_clock -name smp_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational -add $smp_mux
set sys_mux [get_pins u_occ_sys.u_mux.u_cell/X]
create_generated_clock -name clk_sys -source [get_ports clk_sys] -master_clock clk_sys_pin -combinational $sys_mux
create_generated_clock -name sys_shift -source [get_ports scan_clk] -master_clock scan_clk -combinational -add $sys_mux
# Both muxes take the same select, scan_mode and scan_en, so the fast clocks
# and scan_clk never reach the registers at the same time.
set_clock_groups -physically_exclusive -group {clk_smp clk_sys} -group {smp_shift sys_shift}
# The select changes only while both mux inputs are low, so it sends no edge
# into the clock tree.
set_disable_timing -from S -to X [get_cells {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell}]

# Uncertainty
set_clock_uncertainty -setup 0.27 [get_clocks {clk_smp_pin clk_smp}]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_sys_pin clk_sys scan_clk smp_shift sys_shift}]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/environment.sdc
source constraints/ports.sdc

# Scan pins
# scan_mode is static and has no budget.
set scan_clock [at_mean_arrival smp_shift]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]
# Outside shift each scan output is timed against its chain's clock, as in the
# functional and capture modes.
source constraints/scan_chains.sdc
set smp_chain_clock [at_mean_arrival clk_smp]
set sys_chain_clock [at_mean_arrival clk_sys]
set_output_delay {*}$smp_chain_clock -max 2.0 -add_delay [get_ports $smp_scan_out]
set_output_delay {*}$smp_chain_clock -min 0.0 -add_delay [get_ports $smp_scan_out]
set_output_delay {*}$sys_chain_clock -max 2.0 -add_delay [get_ports $sys_scan_out]
set_output_delay {*}$sys_chain_clock -min 0.0 -add_delay [get_ports $sys_scan_out]

# scan_en
# The window and its checks as in the shift and capture modes. Paths into
# the shift clocks are timed, and those into the fast clocks and their
# controllers' synchronizers bounded.
source constraints/scan_enable.sdc
set scan_enables [get_pins -quiet */SCE]
if {[llength $scan_enables]} {
    # The first shift edge after the window is the rise that it counts from.
    set_multicycle_path 0 -setup -from [get_ports scan_en] -to $scan_enables
    # Before the first capture pulse, as in capture mode.
    set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_smp clk_sys}]
}
set scan_en_syncs [get_cells {u_occ_smp.u_scan_en_sync.first_stage* u_occ_sys.u_scan_en_sync.first_stage*}]
set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_en] -to $scan_en_syncs
# Asynchronous inputs into the synchronizers and the fast clocks' scan enables.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_smp_pin clk_sys_pin clk_smp clk_sys}]
foreach mux {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell} {
    # Settled before scan_clk rises at the mux
    set_data_check -rise_from [get_pins $mux/A1] -to [get_pins $mux/S] -setup 0.1
    # Changed only after scan_clk has fallen at the mux
    set_data_check -fall_from [get_pins $mux/A1] -to [get_pins $mux/S] -hold 0.1
}
# A change in the window follows the scan_clk fall just before the rise that
# the input delay counts from, as in shift mode.
set_multicycle_path -1 -hold -from [get_ports scan_en] -fall_to [get_clocks scan_clk]

source constraints/resets.sdc
source constraints/crossings.sdc
