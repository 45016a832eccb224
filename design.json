{
  "top": "mersin_srt",
  "files": [
    "rtl/srt_sync.v",
    "rtl/srt_reset_sync.v",
    "rtl/srt_clock_gate.v",
    "rtl/srt_sram_256x256.v",
    "rtl/srt_sort_row.v",
    "rtl/srt_tile.v",
    "rtl/srt_merge_node.v",
    "rtl/srt_merge_fifo.v",
    "rtl/srt_merge.v",
    "rtl/srt_in_align.v",
    "rtl/srt_slot_alloc.v",
    "rtl/srt_run_buffer.v",
    "rtl/srt_key_deal.v",
    "rtl/srt_cfg.v",
    "rtl/srt_mbist.v",
    "rtl/srt_iso_clamp.v",
    "rtl/srt_out_pack.v",
    "rtl/srt_pwr_ctrl.v",
    "rtl/srt_fab_pipe.v",
    "rtl/mersin_srt.v"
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
      "model/srt_model.sv",
      "tb/srt_tb.sv"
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
  "model": "model/srt_model.sv",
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
