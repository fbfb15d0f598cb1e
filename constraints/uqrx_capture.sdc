# Capture mode
source constraints/clocks.sdc

# Mode pins
# scan_mode is high, so the reset synchronizers are bypassed and each
# controller's gate opens for two fast pulses after scan_en falls.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is low, so the muxes pass the fast clocks and every flop takes D.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_pins.sdc
