# Scan pins outside shift
# Until the chains are stitched, the scan inputs drive nothing and scan_out is
# tied low, so there is nothing to constrain. Once the netlist holds scan flops,
# the pins keep their budget on scan_clk, which reaches no register here.
if {[llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]]} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
    set scan_clock [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_clock -max 16.0 [get_ports scan_in*]
    set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$scan_clock -max 16.0 [get_ports scan_out*]
    set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]
    # With scan_en low every flop takes D, and scan_in only reaches the unused
    # scan inputs of the chain heads. It is bounded like any crossing.
    set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_in*]
    # As above, the scan inputs are unused here.
    set_false_path -hold -from [get_ports scan_in*]
    # The tester reads scan_out only while shifting.
    set_false_path -to [get_ports scan_out*]
}
