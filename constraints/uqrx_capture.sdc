# Capture mode
source constraints/clocks.sdc

# Mode pins
# scan_mode is high, so the reset synchronizers are bypassed and each
# controller's gate opens for two fast pulses after scan_en falls.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is low while the gates open, so the muxes pass the fast clocks.
# Their selects are held low here, and scan_en itself stays free, so that its
# fall is timed to the scan enables and the synchronizers.
set_case_analysis 0 [get_pins {u_occ_smp.u_mux.u_cell/S u_occ_sys.u_mux.u_cell/S}]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_pins.sdc

# scan_en
# Its fall must reach every scan enable before the first capture pulse. That
# pulse leaves a controller at least three fast cycles after scan_en reached
# the synchronizer's first stage, 26.8 ns after the change at the pin, which
# is at least 6.8 ns after the scan_clk rise that ends the window. Each scan
# enable is held to 5 ns after that rise, and each synchronizer to one
# clk_smp period, as in shift mode.
source constraints/scan_enable.sdc
set scan_enables [get_pins */SCE]
set scan_en_syncs [get_cells {u_occ_smp.u_scan_en_sync.first_stage* u_occ_sys.u_scan_en_sync.first_stage*}]
# Bounds as above
set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en] -to $scan_enables
# One clk_smp period into each synchronizer
set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_en] -to $scan_en_syncs
# Asynchronous to both fast clocks, and bounded above.
set_false_path -hold -from [get_ports scan_en]
