{
  "top": "blff",
  "files": [
    "rtl/blff_async_fifo.sv",
    "rtl/blff_booth_multiplier.sv",
    "rtl/blff_clock_gate.sv",
    "rtl/blff_control.sv",
    "rtl/blff_core_reset_sync.sv",
    "rtl/blff_east_io.sv",
    "rtl/blff_fitter.sv",
    "rtl/blff_history.sv",
    "rtl/blff_lane.sv",
    "rtl/blff_link_in.sv",
    "rtl/blff_link_out.sv",
    "rtl/blff_lookahead.sv",
    "rtl/blff_passthru.sv",
    "rtl/blff_reset_sync.sv",
    "rtl/blff_sequencer.sv",
    "rtl/blff_sram_sp.sv",
    "rtl/blff_sram_tp.sv",
    "rtl/blff_sync.sv",
    "rtl/blff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_tl",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blff_tb",
    "files": [
      "tb/blff_model.sv",
      "tb/blff_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=arith +seed=1",
      "+test=saturation +seed=9 +then=arith",
      "+test=fitter +seed=3",
      "+test=fitter +seed=13",
      "+test=lead +seed=4",
      "+test=link +seed=5",
      "+test=link +seed=15",
      "+test=reset_core +seed=6",
      "+test=reset_core +seed=16",
      "+test=reset_link +seed=7",
      "+test=reset_sweep +seed=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/blff_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/blff_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cavity_ksps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
