{
  "top": "lagan_mod",
  "files": [
    "rtl/lagan_pkg.sv",
    "rtl/sram_2048x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_config.sv",
    "rtl/config_sync.sv",
    "rtl/cell_input.sv",
    "rtl/interleave_permutation.sv",
    "rtl/cell_interleaver.sv",
    "rtl/carrier_map.sv",
    "rtl/pilot_table.sv",
    "rtl/qam_mapper.sv",
    "rtl/symbol_assembler.sv",
    "rtl/symbol_store.sv",
    "rtl/twiddle_cordic.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_address.sv",
    "rtl/fft_pair_order.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/clip_root_table.sv",
    "rtl/clip_lane.sv",
    "rtl/clip_unit.sv",
    "rtl/tone_mask.sv",
    "rtl/papr_sequencer.sv",
    "rtl/output_stage.sv",
    "rtl/lagan_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lagan_mod_tb",
    "files": [
      "tb/lagan_mod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=superframe",
      "+test=modes",
      "+test=framing",
      "+test=abnormal",
      "+test=reset",
      "+test=backpressure +seed=2",
      "+test=cuts",
      "+test=iteration_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/symbol.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lagan_mod.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}