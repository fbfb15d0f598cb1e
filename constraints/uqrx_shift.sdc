# Shift mode

# Fast clocks
# They keep running, but reach only the controllers' own flops.
source constraints/clocks.sdc

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.30 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode pins
# Both scan pins are high, so each controller passes scan_clk to its domain.
set_case_analysis 1 [get_ports scan_mode]
# High while shifting, as above.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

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

# Resets
# While shifting, both domains run on scan_clk and the crossings carry no
# data, so only the reset pins keep their bounds.
source constraints/resets.sdc
