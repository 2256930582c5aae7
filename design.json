{
  "top": "mdu",
  "files": [
    "rtl/mdu.v",
    "rtl/mdu_align.v",
    "rtl/mdu_apb.v",
    "rtl/mdu_bits.v",
    "rtl/mdu_clock_gate.v",
    "rtl/mdu_combine.v",
    "rtl/mdu_config.v",
    "rtl/mdu_cost.v",
    "rtl/mdu_current.v",
    "rtl/mdu_decide.v",
    "rtl/mdu_dual_prime.v",
    "rtl/mdu_dual_span.v",
    "rtl/mdu_handshake_receive.v",
    "rtl/mdu_handshake_send.v",
    "rtl/mdu_lane.v",
    "rtl/mdu_loader.v",
    "rtl/mdu_reset_sync.v",
    "rtl/mdu_search.v",
    "rtl/mdu_sequencer.v",
    "rtl/mdu_skid.v",
    "rtl/mdu_sram_256x64.v",
    "rtl/mdu_sram_64x64.v",
    "rtl/mdu_sync.v",
    "rtl/mdu_tracker.v",
    "rtl/mdu_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=resets +seed=2",
      "+test=cdc +seed=3",
      "+test=config +seed=4",
      "+test=edges +seed=5",
      "+test=slices +seed=6",
      "+test=dualprime +seed=7",
      "+test=ties +seed=8",
      "+test=overlap +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
