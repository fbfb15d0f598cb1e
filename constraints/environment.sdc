# Variation, drivers, loads and slew

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so their own delays get 10%.
set srams [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM Liberty asks 0.04 ns at the address and mask pins, which no cell
# meets. A max transition only applies to the whole design here, so every net,
# those pins included, is held to 0.5 ns, the macros' limit on their other inputs.
set_max_transition 0.5 [current_design]
