{
  "top": "korcula_chip",
  "files": [
    "rtl/korcula_pkg.sv",
    "rtl/bank_ctrl.sv",
    "rtl/bundle_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/fb_lane.sv",
    "rtl/ff_lane.sv",
    "rtl/korcula_chip.sv",
    "rtl/korcula_core.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/reset_sync.sv",
    "rtl/ring.sv",
    "rtl/scorer.sv",
    "rtl/scorer_capture.sv",
    "rtl/scorer_correlator.sv",
    "rtl/scorer_field_sync.sv",
    "rtl/scorer_select.sv",
    "rtl/slicer.sv",
    "rtl/smp_if.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sym_out.sv",
    "rtl/sync_bit.sv",
    "rtl/tap_engine.sv",
    "rtl/tap_file.sv",
    "rtl/train_ref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 46.459,
      "target_ns": 46.459
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "korcula_tb",
    "files": [
      "tb/korcula_model_pkg.sv",
      "tb/korcula_bench_pkg.sv",
      "tb/korcula_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=resets",
      "+test=switch",
      "+test=fieldsync",
      "+test=align",
      "+test=ring",
      "+test=bist",
      "+test=bist_fault +sram_fault=25 +sram_rise_fault=07",
      "+test=bist_fault +sram_fault=16 +sram_rise_fault=34",
      "+test=fallback",
      "+test=hold"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/korcula_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/korcula_setup.tcl",
    "sdc": [
      "constraints/korcula_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}