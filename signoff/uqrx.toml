include = "signoff/uqrx.limits.toml"
design = "design.json"

patience = 3

[vars]
layout = "build/flow/results"
netlist = "build/synth/uqrx.v"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Feed points
# Written by flow/feed_points.py from the routed DEF, one at each end of a top
# supply strap on the die edge, where the chip's grid meets the block.
[power]
sources.VDD = [
    ["met5", 0.0, 38.08], ["met5", 4997.21, 38.08],
    ["met5", 0.0, 65.28], ["met5", 4997.21, 65.28],
    ["met5", 0.0, 92.48], ["met5", 4997.21, 92.48],
    ["met5", 0.0, 119.68], ["met5", 4997.21, 119.68],
    ["met5", 0.0, 146.88], ["met5", 4997.21, 146.88],
    ["met5", 0.0, 174.08], ["met5", 4997.21, 174.08],
    ["met5", 0.0, 201.28], ["met5", 4997.21, 201.28],
    ["met5", 0.0, 228.48], ["met5", 4997.21, 228.48],
    ["met5", 0.0, 255.68], ["met5", 4997.21, 255.68],
    ["met5", 0.0, 282.88], ["met5", 4997.21, 282.88],
    ["met5", 0.0, 310.08], ["met5", 4997.21, 310.08],
    ["met5", 0.0, 337.28], ["met5", 4997.21, 337.28],
    ["met5", 0.0, 364.48], ["met5", 4997.21, 364.48],
    ["met5", 0.0, 391.68], ["met5", 4997.21, 391.68],
    ["met5", 0.0, 418.88], ["met5", 4997.21, 418.88],
    ["met5", 0.0, 446.08], ["met5", 4997.21, 446.08],
    ["met5", 0.0, 473.28], ["met5", 4997.21, 473.28],
    ["met5", 0.0, 500.48], ["met5", 4997.21, 500.48],
    ["met5", 0.0, 527.68], ["met5", 4997.21, 527.68],
    ["met5", 0.0, 554.88], ["met5", 4997.21, 554.88],
    ["met5", 0.0, 582.08], ["met5", 4997.21, 582.08],
    ["met5", 0.0, 609.28], ["met5", 4997.21, 609.28],
    ["met5", 0.0, 636.48], ["met5", 4997.21, 636.48],
    ["met5", 0.0, 663.68], ["met5", 4997.21, 663.68],
    ["met5", 0.0, 690.88], ["met5", 4997.21, 690.88],
    ["met5", 0.0, 718.08], ["met5", 4997.21, 718.08],
    ["met5", 0.0, 745.28], ["met5", 4997.21, 745.28],
    ["met5", 0.0, 772.48], ["met5", 4997.21, 772.48],
    ["met5", 0.0, 799.68], ["met5", 4997.21, 799.68],
    ["met5", 0.0, 826.88], ["met5", 4997.21, 826.88],
    ["met5", 0.0, 854.08], ["met5", 4997.21, 854.08],
    ["met5", 0.0, 881.28], ["met5", 4997.21, 881.28],
    ["met5", 0.0, 908.48], ["met5", 4997.21, 908.48],
    ["met5", 0.0, 935.68], ["met5", 4997.21, 935.68],
    ["met5", 0.0, 962.88], ["met5", 4997.21, 962.88],
    ["met5", 0.0, 990.08], ["met5", 4997.21, 990.08],
    ["met5", 0.0, 1017.28], ["met5", 4997.21, 1017.28],
    ["met5", 0.0, 1044.48], ["met5", 4997.21, 1044.48],
    ["met5", 0.0, 1071.68], ["met5", 4997.21, 1071.68],
    ["met5", 0.0, 1098.88], ["met5", 4997.21, 1098.88],
    ["met5", 0.0, 1126.08], ["met5", 4997.21, 1126.08],
    ["met5", 0.0, 1153.28], ["met5", 4997.21, 1153.28],
    ["met5", 0.0, 1180.48], ["met5", 4997.21, 1180.48],
    ["met5", 0.0, 1207.68], ["met5", 4997.21, 1207.68],
    ["met5", 0.0, 1234.88], ["met5", 4997.21, 1234.88],
]
sources.VSS = [
    ["met5", 0.0, 24.48], ["met5", 4997.21, 24.48],
    ["met5", 0.0, 51.68], ["met5", 4997.21, 51.68],
    ["met5", 0.0, 78.88], ["met5", 4997.21, 78.88],
    ["met5", 0.0, 106.08], ["met5", 4997.21, 106.08],
    ["met5", 0.0, 133.28], ["met5", 4997.21, 133.28],
    ["met5", 0.0, 160.48], ["met5", 4997.21, 160.48],
    ["met5", 0.0, 187.68], ["met5", 4997.21, 187.68],
    ["met5", 0.0, 214.88], ["met5", 4997.21, 214.88],
    ["met5", 0.0, 242.08], ["met5", 4997.21, 242.08],
    ["met5", 0.0, 269.28], ["met5", 4997.21, 269.28],
    ["met5", 0.0, 296.48], ["met5", 4997.21, 296.48],
    ["met5", 0.0, 323.68], ["met5", 4997.21, 323.68],
    ["met5", 0.0, 350.88], ["met5", 4997.21, 350.88],
    ["met5", 0.0, 378.08], ["met5", 4997.21, 378.08],
    ["met5", 0.0, 405.28], ["met5", 4997.21, 405.28],
    ["met5", 0.0, 432.48], ["met5", 4997.21, 432.48],
    ["met5", 0.0, 459.68], ["met5", 4997.21, 459.68],
    ["met5", 0.0, 486.88], ["met5", 4997.21, 486.88],
    ["met5", 0.0, 514.08], ["met5", 4997.21, 514.08],
    ["met5", 0.0, 541.28], ["met5", 4997.21, 541.28],
    ["met5", 0.0, 568.48], ["met5", 4997.21, 568.48],
    ["met5", 0.0, 595.68], ["met5", 4997.21, 595.68],
    ["met5", 0.0, 622.88], ["met5", 4997.21, 622.88],
    ["met5", 0.0, 650.08], ["met5", 4997.21, 650.08],
    ["met5", 0.0, 677.28], ["met5", 4997.21, 677.28],
    ["met5", 0.0, 704.48], ["met5", 4997.21, 704.48],
    ["met5", 0.0, 731.68], ["met5", 4997.21, 731.68],
    ["met5", 0.0, 758.88], ["met5", 4997.21, 758.88],
    ["met5", 0.0, 786.08], ["met5", 4997.21, 786.08],
    ["met5", 0.0, 813.28], ["met5", 4997.21, 813.28],
    ["met5", 0.0, 840.48], ["met5", 4997.21, 840.48],
    ["met5", 0.0, 867.68], ["met5", 4997.21, 867.68],
    ["met5", 0.0, 894.88], ["met5", 4997.21, 894.88],
    ["met5", 0.0, 922.08], ["met5", 4997.21, 922.08],
    ["met5", 0.0, 949.28], ["met5", 4997.21, 949.28],
    ["met5", 0.0, 976.48], ["met5", 4997.21, 976.48],
    ["met5", 0.0, 1003.68], ["met5", 4997.21, 1003.68],
    ["met5", 0.0, 1030.88], ["met5", 4997.21, 1030.88],
    ["met5", 0.0, 1058.08], ["met5", 4997.21, 1058.08],
    ["met5", 0.0, 1085.28], ["met5", 4997.21, 1085.28],
    ["met5", 0.0, 1112.48], ["met5", 4997.21, 1112.48],
    ["met5", 0.0, 1139.68], ["met5", 4997.21, 1139.68],
    ["met5", 0.0, 1166.88], ["met5", 4997.21, 1166.88],
    ["met5", 0.0, 1194.08], ["met5", 4997.21, 1194.08],
    ["met5", 0.0, 1221.28], ["met5", 4997.21, 1221.28],
    ["met5", 0.0, 1248.48], ["met5", 4997.21, 1248.48],
]

[[mode]]
name = "func"
sdc = ["constraints/uqrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uqrx_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uqrx_capture.sdc"]

[[timing.macro_pin]]
name = ["u_bin*.u_energy_ram.u_macro/addr0*", "u_bin*.u_energy_ram.u_macro/addr1*",
        "u_bin*.u_energy_ram.u_macro/wmask0*",
        "u_buffer_*.u_bank*.u_ram.u_macro/addr0*", "u_buffer_*.u_bank*.u_ram.u_macro/addr1*",
        "u_buffer_*.u_bank*.u_ram.u_macro/wmask0*"]
reason = "No cell meets the 0.04 ns that the SRAM Liberty sets on address and mask pins at the slow corner, so the SDC holds these pins to 0.5 ns, the macros' limit on their other inputs"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Outside shift each scan output is timed against its chain's clock, and
# settles 2 ns before the end of its period (Interface, Ports).
[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted in the layout, and the RTL has only the scan ports, with scan_out tied low"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n"]
to = ["u_rst_smp.first_stage", "u_rst_sys.first_stage"]
modes = ["func"]
reason = "Each domain's reset synchronizer takes its own reset pin as data, so that a lone reset asserts and releases on that domain's clock"

# The joint reset (both pins low together) reaches only the reset
# synchronizers' second stages and the crossing state that it clears, and
# each raw pin also reaches its own clock controller's flops.
[[crossing]]
scheme = "other"
from = ["rst_smp_n"]
to = ["u_occ_smp.pulses_left*", "u_occ_smp.scan_en_last", "u_occ_smp.u_scan_en_sync.*",
    "u_rst_smp.second_stage", "u_rst_sys.second_stage",
    "u_cfg_bundle.shadow*", "u_cfg_bundle.request_toggle", "u_cfg_bundle.request_seen",
    "u_cfg_bundle.applied*", "u_cfg_bundle.start_count*",
    "u_cfg_bundle.u_request_sync.*", "u_cfg_bundle.u_acknowledge_sync.*",
    "u_status_bundle.request_toggle", "u_status_bundle.request_seen", "u_status_bundle.acknowledge_seen",
    "u_status_bundle.u_request_sync.*", "u_status_bundle.u_acknowledge_sync.*",
    "u_sym_cdc_*.wr_binary*", "u_sym_cdc_*.wr_gray*", "u_sym_cdc_*.rd_binary*", "u_sym_cdc_*.rd_gray*",
    "u_sym_cdc_*.rd_valid", "u_sym_cdc_*.u_wr_gray_sync.*", "u_sym_cdc_*.u_rd_gray_sync.*",
    "u_buffer_*.write_pointer*", "u_buffer_*.commit_pointer*", "u_buffer_*.read_pointer*",
    "u_buffer_*.fetch_pointer*", "u_buffer_*.ram_write_enable*",
    "u_buffer_*.mark_count*", "u_buffer_*.mark_head*", "u_buffer_*.mark_pending",
    "u_searcher.start_parity", "u_searcher.start_pending"]
modes = ["func"]
reason = "rst_smp_n clears its clock controller's own flops, and with rst_sys_n low too it clears the reset synchronizers, the bundles' shadow, applied registers, start counts and toggles, the symbol FIFO pointers and the symbol buffer pointers and marks at once without a clock (Specification, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_sys_n"]
to = ["u_occ_sys.pulses_left*", "u_occ_sys.scan_en_last", "u_occ_sys.u_scan_en_sync.*",
    "u_rst_smp.second_stage", "u_rst_sys.second_stage",
    "u_cfg_bundle.shadow*", "u_cfg_bundle.request_toggle", "u_cfg_bundle.request_seen",
    "u_cfg_bundle.applied*", "u_cfg_bundle.start_count*",
    "u_cfg_bundle.u_request_sync.*", "u_cfg_bundle.u_acknowledge_sync.*",
    "u_status_bundle.request_toggle", "u_status_bundle.request_seen", "u_status_bundle.acknowledge_seen",
    "u_status_bundle.u_request_sync.*", "u_status_bundle.u_acknowledge_sync.*",
    "u_sym_cdc_*.wr_binary*", "u_sym_cdc_*.wr_gray*", "u_sym_cdc_*.rd_binary*", "u_sym_cdc_*.rd_gray*",
    "u_sym_cdc_*.rd_valid", "u_sym_cdc_*.u_wr_gray_sync.*", "u_sym_cdc_*.u_rd_gray_sync.*",
    "u_buffer_*.write_pointer*", "u_buffer_*.commit_pointer*", "u_buffer_*.read_pointer*",
    "u_buffer_*.fetch_pointer*", "u_buffer_*.ram_write_enable*",
    "u_buffer_*.mark_count*", "u_buffer_*.mark_head*", "u_buffer_*.mark_pending",
    "u_searcher.start_parity", "u_searcher.start_pending"]
modes = ["func"]
reason = "rst_sys_n clears its clock controller's own flops, and with rst_smp_n low too it clears the reset synchronizers, the bundles' shadow, applied registers, start counts and toggles, the symbol FIFO pointers and the symbol buffer pointers and marks at once without a clock (Specification, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_sys_n"]
modes = ["shift", "capture"]
reason = "In test mode the reset synchronizers are bypassed, so that the tester drives each domain's reset directly"

# The crossing check holds scan_en at 0 in every mode, which in shift mode
# selects the fast clocks at both controllers. While shifting, scan_en is
# high and every register runs on scan_clk.
[[crossing]]
scheme = "other"
from = ["host_rx_data", "host_rx_valid", "host_tx_ready", "smp_i", "smp_q"]
modes = ["shift"]
reason = "While shifting, every register takes its scan input on scan_clk and ignores its data input, so these functional pins, which shift mode times on scan_clk with the scan ports' budget, feed no register (Interface, Ports)"

[[crossing]]
scheme = "other"
from = ["u_bin[0].u_logic.group[1].hypothesis[7].u_correlator.dump_q[20]",
        "u_bin[0].u_logic.group[1].hypothesis[8].u_correlator.dump_q[21]",
        "u_bin[1].u_logic.group[2].hypothesis[6].u_correlator.dump_i[19]",
        "u_bin[1].u_logic.group[2].hypothesis[6].u_correlator.sum_q[10]",
        "u_bin[1].u_logic.u_nco.low[4]",
        "u_bin[2].u_logic.group[2].hypothesis[0].u_correlator.sum_q[12]",
        "u_bin[2].u_logic.group[2].hypothesis[2].u_correlator.dump_q[9]",
        "u_bin[3].u_logic.group[1].hypothesis[8].u_correlator.dump_i[9]",
        "u_bin[3].u_logic.group[2].hypothesis[2].u_correlator.dump_i[13]",
        "u_bin[3].u_logic.group[2].hypothesis[4].u_correlator.dump_i[12]",
        "u_bin[3].u_logic.group[2].hypothesis[6].u_correlator.sum_q[12]",
        "u_buffer_i.drops[6]",
        "u_carrier_loop.g_channel[0].partial_low[15]",
        "u_cfg_bundle.shadow[148]",
        "u_derotator.pin_q[2]",
        "u_searcher.bin_words[36]",
        "u_packet_tx.host_tx_data", "u_packet_tx.host_tx_valid",
        "u_cfg_bundle.request_toggle", "u_cfg_bundle.u_acknowledge_sync.second_stage",
        "u_cfg_bundle.u_alive_sync.second_stage", "u_packet_rx.config_send", "u_packet_rx.enabled"]
to = ["scan_out", "host_tx_data", "host_tx_valid", "host_rx_ready"]
modes = ["shift"]
reason = "While shifting, the last register of each chain and the host link's output registers run on scan_clk, against which shift mode times these outputs. The chain ends are those of the routed layout's chains (scan chain listing of the hand-off)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bundle.request_toggle", "u_cfg_bundle.request_seen", "u_cfg_bundle.smp_out_of_reset",
        "u_status_bundle.request_toggle", "u_status_bundle.request_seen",
        "u_sym_cdc_i.wr_gray", "u_sym_cdc_i.rd_gray", "u_sym_cdc_q.wr_gray", "u_sym_cdc_q.rd_gray"]
reason = "Request and acknowledge toggles of the bundles, the clk_smp alive flag and the FIFO Gray pointers, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bundle.shadow", "u_cfg_bundle.shadow_start_count"]
reason = "The configuration shadow holds still from the request toggle until the acknowledge returns, and clk_smp loads it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_status_bundle.snapshot"]
reason = "The status snapshot holds still from the acknowledge toggle until the next request, and clk_sys loads it when the synchronized acknowledge changes"

[[crossing]]
scheme = "qualified"
from = ["u_sym_cdc_i.words*", "u_sym_cdc_q.words*"]
reason = "Each symbol FIFO word is written before the Gray write pointer that covers it, and clk_sys reads it under the synchronized pointer"
