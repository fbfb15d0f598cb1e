# Sample and system clocks at their pins

# Sample clock
create_clock -name clk_smp -period 8.928 [get_ports clk_smp]
set_clock_uncertainty -setup 0.27 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# System clock
create_clock -name clk_sys -period 10.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.30 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]
