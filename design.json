{
  "top": "saguenay",
  "files": [
    "rtl/saguenay_pkg.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/pass_sequencer.sv",
    "rtl/pixel_buffer.sv",
    "rtl/reflection_lane.sv",
    "rtl/reflector_generator.sv",
    "rtl/reset_sync.sv",
    "rtl/result_packer.sv",
    "rtl/ring_framing.sv",
    "rtl/ring_station.sv",
    "rtl/saguenay.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sweep_accumulator.sv",
    "rtl/sync_cell.sv",
    "rtl/training_tracker.sv"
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
      "tb/ring_master.sv",
      "tb/frame_buffer_model.sv",
      "tb/result_checker.sv",
      "tb/port_monitor.sv",
      "tb/saguenay_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/saguenay_model.py",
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