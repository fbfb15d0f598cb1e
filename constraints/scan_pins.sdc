# Scan pins outside shift
# Until the chains are stitched, the scan inputs drive nothing and scan_out is
# tied low, so there is nothing to constrain. Once the netlist holds scan
# flops, each scan pin is timed against the clock of its own chain, as the
# chain list gives it. With scan_en low every flop takes D, so scan_in only
# reaches the unused scan input of its chain's head, and scan_out carries the
# value of the chain's last register, which the tester reads only while
# shifting.
if {[llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]]} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.30 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

    source /opt/signoff/sdc.tcl
    source constraints/scan_chains.sdc
    set smp_chain_clock [at_mean_arrival clk_smp]
    set sys_chain_clock [at_mean_arrival clk_sys]

    # The scan inputs are held by no one outside shift, so each is an
    # asynchronous input: an arrival of 0 on its chain's clock, and a bound of
    # one clk_smp period to the chain head.
    set_input_delay 0.0 -clock clk_smp [get_ports $smp_scan_in]
    set_input_delay 0.0 -clock clk_sys [get_ports $sys_scan_in]
    set_max_delay 8.928 -ignore_clock_latency -from [get_ports scan_in*]
    # No register takes scan_in while scan_en is low, so there is no hold to keep.
    set_false_path -hold -from [get_ports scan_in*]

    # Each scan output settles 2 ns before the end of its chain's clock period.
    set_output_delay {*}$smp_chain_clock -max 2.0 [get_ports $smp_scan_out]
    set_output_delay {*}$smp_chain_clock -min 0.0 [get_ports $smp_scan_out]
    set_output_delay {*}$sys_chain_clock -max 2.0 [get_ports $sys_scan_out]
    set_output_delay {*}$sys_chain_clock -min 0.0 [get_ports $sys_scan_out]
}
