{
  "top": "uqrx",
  "files": [
    "rtl/bit_sync.v",
    "rtl/rst_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/occ.v",
    "rtl/sine_table.v",
    "rtl/carrier_nco.v",
    "rtl/complex_rotator.v",
    "rtl/derotator.v",
    "rtl/code_nco.v",
    "rtl/code_gen.v",
    "rtl/symbol_packer.v",
    "rtl/track_channel.v",
    "rtl/carrier_loop.v",
    "rtl/energy_unit.v",
    "rtl/sram_256x32.v",
    "rtl/search_bin.v",
    "rtl/searcher.v",
    "rtl/symbol_cdc.v",
    "rtl/sram_512x32.v",
    "rtl/symbol_buffer.v",
    "rtl/cfg_bundle.v",
    "rtl/status_bundle.v",
    "rtl/packet_rx.v",
    "rtl/packet_tx.v",
    "rtl/event_counter.v",
    "rtl/bin_correlator.v",
    "rtl/loop_filter.v",
    "rtl/uqrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.928,
      "target_ns": 8.928
    },
    {
      "port": "clk_sys",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sys_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uqrx_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/signal_source.sv",
      "tb/uqrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=codes +seed=2",
      "+test=handoff +seed=3",
      "+test=search +sram_fill=ones +seed=4",
      "+test=search +sram_fill=random +seed=5",
      "+test=energy +seed=6",
      "+test=outer_bin +seed=7",
      "+test=reacquire +seed=8",
      "+test=resets +seed=9",
      "+test=buffers +seed=10",
      "+test=sequence +seed=11",
      "+test=shift +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uqrx_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/uqrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}