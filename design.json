{
  "top": "iotlb",
  "files": [
    "rtl/iotlb_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/iotlb_async_fifo.sv",
    "rtl/iotlb_walk_port.sv",
    "rtl/iotlb_arbiter.sv",
    "rtl/iotlb_lookup.sv",
    "rtl/iotlb_rsp_queue.sv",
    "rtl/iotlb_miss_queue.sv",
    "rtl/iotlb_walk_context.sv",
    "rtl/iotlb_walker.sv",
    "rtl/iotlb_walk_cache.sv",
    "rtl/iotlb_fill.sv",
    "rtl/iotlb_bitmap_port.sv",
    "rtl/iotlb_bitmap.sv",
    "rtl/iotlb_sweep.sv",
    "rtl/iotlb_cmd.sv",
    "rtl/iotlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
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
    "top": "iotlb_tb",
    "files": [
      "tb/iotlb_model_pkg.sv",
      "tb/iotlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=miss,walk_cache_ways,leaf_tags",
      "+test=inv_s1",
      "+test=inv_s2",
      "+test=sync_race,walk_release",
      "+test=backpressure",
      "+test=errors,table_race",
      "+test=rst_core",
      "+test=rst_fab",
      "+test=rst_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iotlb_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iotlb_func.sdc"
    ]
  },
  "goal": {
    "figure": "hit_mtps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}