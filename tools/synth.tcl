# Synthesis of uqrx at the slow corner
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The SRAM views come last, because the first library sets the units.
read_liberty {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)

# Cells kept out of the netlist
# Probe, power-domain, clock-only and delay cells stay out of the data paths.
# The delay cells are left to hold repair in the layout.
set_dont_use [list \
    sky130_fd_sc_hd__probe_* \
    sky130_fd_sc_hd__probec_* \
    sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__clkbuf_* \
    sky130_fd_sc_hd__clkinv_* \
    sky130_fd_sc_hd__clkinvlp_* \
    sky130_fd_sc_hd__clkdlybuf4s* \
    sky130_fd_sc_hd__dlygate4sd* \
    sky130_fd_sc_hd__dlymetal6s*]

# Registers as written
# No register is merged, dropped or inverted, so that the sample and tap
# distribution trees keep their fan-out and every flop pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
# The checks take ideal clocks and leave high fan-out nets unbuffered, while
# the estimate counts the buffers and wires that layout will add.
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 -to [all_registers -clock clk_smp] > $out/timing.rpt
report_checks -path_count 10 -to [all_registers -clock clk_sys] >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt

write_netlist $out/uqrx.v
