# Reset pins
# Both pins are asynchronous and reach registers of both domains through the
# joint reset, so each is bounded by the shorter period, that of clk_smp. The
# input delay of 0 only gives each pin an arrival, so that the bound applies.
set_input_delay 0.0 -clock clk_smp [get_ports rst_smp_n]
set_input_delay 0.0 -clock clk_sys [get_ports rst_sys_n]
set_max_delay 8.928 -ignore_clock_latency -from [get_ports rst_smp_n]
# Assertion is asynchronous and release passes the reset synchronizers.
set_false_path -hold -from [get_ports rst_smp_n]
set_max_delay 8.928 -ignore_clock_latency -from [get_ports rst_sys_n]
# As for rst_smp_n.
set_false_path -hold -from [get_ports rst_sys_n]
