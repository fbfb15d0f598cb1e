# Sample and host budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Samples
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 4.0 [get_ports {smp_i* smp_q*}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {smp_i* smp_q*}]

# Host link
set host_clock [at_mean_arrival clk_sys]
set host_inputs [get_ports {host_rx_data* host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data* host_tx_valid}]
set_input_delay {*}$host_clock -max 4.5 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 5.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs
