{
  "top": "saguenay",
  "files": [
    "build/eco/source/rtl/saguenay_pkg.sv",
    "build/eco/source/rtl/booth_multiplier.sv",
    "build/eco/source/rtl/carry_save_tree.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/config_registers.sv",
    "build/eco/source/rtl/pass_sequencer.sv",
    "build/eco/source/rtl/pixel_buffer.sv",
    "build/eco/source/rtl/reflection_lane.sv",
    "build/eco/source/rtl/reflector_generator.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/result_packer.sv",
    "build/eco/source/rtl/ring_framing.sv",
    "build/eco/source/rtl/ring_station.sv",
    "build/eco/source/rtl/saguenay.sv",
    "build/eco/source/rtl/sram_256x48.sv",
    "build/eco/source/rtl/sram_256x64.sv",
    "build/eco/source/rtl/sram_64x64.sv",
    "build/eco/source/rtl/sweep_accumulator.sv",
    "build/eco/source/rtl/sync_cell.sv",
    "build/eco/source/rtl/training_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "saguenay_tb",
    "files": [
      "build/eco/source/tb/ring_master.sv",
      "build/eco/source/tb/frame_buffer_model.sv",
      "build/eco/source/tb/result_checker.sv",
      "build/eco/source/tb/port_monitor.sv",
      "build/eco/source/tb/saguenay_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=stalls",
      "+test=resets",
      "+test=bands124",
      "+test=bands_min",
      "+test=flat_first",
      "+test=pivot_zero",
      "+test=k1",
      "+test=dark",
      "+test=partial",
      "+test=reconfig"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/saguenay_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 544
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
