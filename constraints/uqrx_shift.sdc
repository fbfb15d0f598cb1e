# Shift mode

# Fast clocks
# They keep running, but reach only the controllers' own flops.
source constraints/clocks.sdc

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.30 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode pins
# scan_mode is high. scan_en is high while shifting, and is left free so that
# its changes are timed at the scan enables, the synchronizers and the muxes.
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc

# Controller muxes
# While shifting each gate stays closed, so the fast clocks end at the muxes.
set muxes [get_cells {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell}]
set_disable_timing -from A0 -to X $muxes
# The select is checked against scan_clk at the mux, and changes while
# both inputs are low, so it sends no edge into the tree.
set_disable_timing -from S -to X $muxes

# Pin budgets on scan_clk
# While shifting the flops take scan_in and ignore their D inputs. The
# functional pins keep the scan ports' budget, so that no pin goes unclocked.
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* smp_i* smp_q* host_rx_data* host_rx_valid host_tx_ready}]
set tester_outputs [get_ports {scan_out* host_rx_ready host_tx_data* host_tx_valid}]
set_input_delay {*}$tester_clock -max 16.0 $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 16.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs

# scan_en
source constraints/scan_enable.sdc

set scan_enables [get_pins */SCE]
# A rise of scan_en must reach every scan enable before the first shift edge,
# the scan_clk rise that ends its window. The timer would take the rise after
# that one.
set_multicycle_path 0 -setup -from [get_ports scan_en] -to $scan_enables

# Each controller's synchronizer takes scan_en on its fast clock. The bound
# counts from the scan_clk rise that ends the window, as the input delay does.
set scan_en_syncs [get_cells {u_occ_smp.u_scan_en_sync.first_stage* u_occ_sys.u_scan_en_sync.first_stage*}]
set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_en] -to $scan_en_syncs
# Asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports scan_en] -to $scan_en_syncs

# Switch
# At each mux the select must change only while scan_clk is low there.
foreach mux {u_occ_smp.u_mux.u_cell u_occ_sys.u_mux.u_cell} {
    # Settled before scan_clk rises at the mux
    set_data_check -rise_from [get_pins $mux/A1] -to [get_pins $mux/S] -setup 0.1
    # Changed only after scan_clk has fallen at the mux
    set_data_check -fall_from [get_pins $mux/A1] -to [get_pins $mux/S] -hold 0.1
}
# A change in the window follows the scan_clk fall just before the rise that
# the input delay counts from. The timer would check the hold side against the
# fall a period earlier, where it can't fail. These two checks are the only
# ones from scan_en that end on a fall of scan_clk, since no register that it
# reaches is clocked on that edge, so the exception names the edge and no
# pin: the timer reads it without a warning.
set_multicycle_path -1 -hold -from [get_ports scan_en] -fall_to [get_clocks scan_clk]

# Resets
# While shifting, both domains run on scan_clk and the crossings carry no
# data, so only the reset pins keep their bounds.
source constraints/resets.sdc
