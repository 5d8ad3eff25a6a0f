{
  "top": "compare_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/pixel_input.sv",
    "rtl/line_segment.sv",
    "rtl/tap_setup.sv",
    "rtl/tap_aligner.sv",
    "rtl/interpolator_bank.sv",
    "rtl/median_sorter.sv",
    "rtl/defect_compare.sv",
    "rtl/region_map.sv",
    "rtl/candidate_packer.sv",
    "rtl/candidate_fifo.sv",
    "rtl/run_control.sv",
    "rtl/config_registers.sv",
    "rtl/ahb_target.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/compare_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "compare_engine_tb",
    "files": [
      "tb/compare_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pitches +seed=2",
      "+test=bubbles +seed=3",
      "+test=random +seed=4",
      "+test=backpressure +seed=5",
      "+test=back2back +seed=6",
      "+test=ahb +seed=7",
      "+test=races +seed=8",
      "+test=resets +seed=9",
      "+test=reset_apply +seed=10",
      "+test=reset_map +seed=11",
      "+test=test_mode +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/compare_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
