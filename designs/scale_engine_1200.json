{
  "top": "scale_engine",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x128.v",
    "rtl/engine/delay_line.v",
    "rtl/engine/tap_multiply_sum.v",
    "rtl/engine/vertical_filter.v",
    "rtl/engine/horizontal_filter.v",
    "rtl/engine/dog_row_store.v",
    "rtl/engine/dog_buffer.v",
    "rtl/engine/local_maximum.v",
    "rtl/engine/offset_divider.v",
    "rtl/engine/subpixel_refine.v",
    "rtl/engine/color_window.v",
    "rtl/engine/color_classifier.v",
    "rtl/engine/candidate_fifo.v",
    "rtl/engine/engine_config.v",
    "rtl/engine/scale_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tld_tb",
    "files": [
      "rtl/common/sync_2ff.v",
      "rtl/common/reset_sync.v",
      "rtl/common/sram_2048x39.v",
      "rtl/common/sram_256x256.v",
      "rtl/top/raw_unpacker.v",
      "rtl/top/white_balance.v",
      "rtl/top/row_store.v",
      "rtl/top/line_store.v",
      "rtl/top/merge_near.v",
      "rtl/top/merge_skid.v",
      "rtl/top/merge_history.v",
      "rtl/top/merge.v",
      "rtl/top/map_queue.v",
      "rtl/top/map_threshold.v",
      "rtl/top/map_record_update.v",
      "rtl/top/map_bank.v",
      "rtl/top/lamp_fifo.v",
      "rtl/top/accumulation_map.v",
      "rtl/top/engine_window.v",
      "rtl/top/ahb_registers.v",
      "rtl/top/commit_apply.v",
      "rtl/top/snapshot_send.v",
      "rtl/top/tld.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/bench_pkg.sv",
      "tb/ahb_master.sv",
      "tb/raw_source.sv",
      "tb/lamp_sink.sv",
      "tb/tld_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=map_rate",
      "+test=lamps_held +seed=1",
      "+test=resets +seed=2",
      "+test=reset_window +window=commit +seed=3",
      "+test=reset_window +window=snapshot +seed=4",
      "+test=commit_held +seed=5",
      "+test=halving +raw_valid=80 +lamp_ready=80 +seed=6",
      "+test=overflow +seed=7",
      "+test=duplicates_glints",
      "+test=errors +seed=1",
      "+test=scenes +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tld_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scale_engine_1200/config.mk",
    "sdc": [
      "constraints/scale_engine.sdc"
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
