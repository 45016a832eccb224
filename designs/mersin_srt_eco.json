{
  "top": "mersin_srt",
  "files": [
    "build/eco/src/rtl/srt_sync.v",
    "build/eco/src/rtl/srt_reset_sync.v",
    "build/eco/src/rtl/srt_clock_gate.v",
    "build/eco/src/rtl/srt_sram_256x256.v",
    "build/eco/src/rtl/srt_sort_row.v",
    "build/eco/src/rtl/srt_tile.v",
    "build/eco/src/rtl/srt_merge_node.v",
    "build/eco/src/rtl/srt_merge_fifo.v",
    "build/eco/src/rtl/srt_merge.v",
    "build/eco/src/rtl/srt_in_align.v",
    "build/eco/src/rtl/srt_slot_alloc.v",
    "build/eco/src/rtl/srt_run_buffer.v",
    "build/eco/src/rtl/srt_key_deal.v",
    "build/eco/src/rtl/srt_cfg.v",
    "build/eco/src/rtl/srt_mbist.v",
    "build/eco/src/rtl/srt_iso_clamp.v",
    "build/eco/src/rtl/srt_out_pack.v",
    "build/eco/src/rtl/srt_pwr_ctrl.v",
    "build/eco/src/rtl/srt_fab_pipe.v",
    "build/eco/src/rtl/mersin_srt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srt_tb",
    "files": [
      "build/eco/src/model/srt_model.sv",
      "build/eco/src/tb/srt_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=partial",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=sleep",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=clear"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/srt_model.sv",
  "macros": [
    "fakeram7_256x256",
    "srt_tile"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
