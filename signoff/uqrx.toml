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

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_sys_n"]
modes = ["func"]
reason = "A raw reset pin also clears its clock controller's own flops, and both pins low together clear the synchronizers and all crossing state at once without a clock (Specification, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_sys_n"]
modes = ["shift", "capture"]
reason = "In test mode the reset synchronizers are bypassed, so that the tester drives each domain's reset directly"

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
