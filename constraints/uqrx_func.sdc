# Functional mode
source constraints/clocks.sdc

# Mode pins
# Both scan pins are low, so each controller passes its fast clock with the
# gate held open and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]
# Low in functional mode, as above.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
source constraints/scan_pins.sdc
