kind = "block"
kit = "sky130hd"
cells = 90000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0 }

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_smp"
modes = ["func", "capture"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "clk_sys"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.27]

[[timing.port]]
name = "smp_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# scan_en steers both clock controllers' switches, so the chip's test
# controller drives it from scan_clk's fall: at the block's pins it changes
# from that fall to 3.0 ns before the next rise (17 ns, against the scan
# ports' 16 ns), counted back from that rise at the pin.
[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [-20.0, -3.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: die 4997.2 x 1264.3 um at 55% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6320000
