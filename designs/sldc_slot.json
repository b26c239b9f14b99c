{
  "top": "sldc_slot",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/skid_buffer.sv",
    "rtl/compare_engine.sv",
    "rtl/bit_packer.sv",
    "rtl/passthrough.sv",
    "rtl/input_framer.sv",
    "rtl/candidate_unit.sv",
    "rtl/comparator.sv",
    "rtl/match_store.sv",
    "rtl/cost_unit.sv",
    "rtl/emitter.sv",
    "rtl/output_fifo.sv",
    "rtl/sldc_enc.sv",
    "rtl/pass_register.sv",
    "rtl/sldc_slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_buf",
      "period_ns": 6.024,
      "target_ns": 6.024
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_buf_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sldc_slot_tb",
    "files": [
      "tb/sldc_decoder_pkg.sv",
      "tb/sldc_slot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commands:partial_keep:short_records:random_rates:short_mixes:ones_after_block:latency",
      "+test=incompressible:scheme_edges:overlap_and_near:window_edges:pool_pressure",
      "+test=position_wrap +stall=1 +seed=2",
      "+test=reset_resend:core_resets +seed=3",
      "+test=traffic +stall=1 +seed=4",
      "+test=buf_resets:open_gates +seed=5",
      "+test=both_resets +stall=1 +seed=6",
      "+test=short_records:partial_keep:commands:reset_resend:latency +stall=2 +seed=7",
      "+test=incompressible:scheme_edges:overlap_and_near:window_edges:pool_pressure +stall=1 +seed=8",
      "+test=both_resets:core_resets:traffic +stall=2 +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sldc_model.py",
  "macros": [
    "sldc_enc",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slot/settings.tcl",
    "sdc": [
      "constraints/slot/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ECMA-321, Streaming Lossless Data Compression algorithm"
    ]
  }
}
