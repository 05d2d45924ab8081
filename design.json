{
  "top": "rast_top",
  "files": [
    "rtl/common/rast_pkg.sv",
    "rtl/common/rast_sync2.sv",
    "rtl/common/rast_icg.sv",
    "rtl/common/rast_reset_seen.sv",
    "rtl/common/rast_fifo.sv",
    "rtl/tile/rast_tile_in.sv",
    "rtl/tile/rast_mul25.sv",
    "rtl/tile/rast_setup.sv",
    "rtl/tile/rast_region_test.sv",
    "rtl/tile/rast_region_prefix.sv",
    "rtl/tile/rast_region_positive.sv",
    "rtl/tile/rast_region_rows.sv",
    "rtl/tile/rast_region_queue.sv",
    "rtl/tile/rast_region.sv",
    "rtl/tile/rast_stamp_test.sv",
    "rtl/tile/rast_stamp.sv",
    "rtl/tile/rast_tile_out.sv",
    "rtl/tile/rast_tile.sv",
    "rtl/top/rast_rst_hop.sv",
    "rtl/top/rast_rst.sv",
    "rtl/top/rast_cg.sv",
    "rtl/top/rast_link.sv",
    "rtl/top/rast_buffer.sv",
    "rtl/top/rast_ingress.sv",
    "rtl/top/rast_queue.sv",
    "rtl/top/rast_bind.sv",
    "rtl/top/rast_bcast_stage.sv",
    "rtl/top/rast_bcast.sv",
    "rtl/top/rast_merge_stage.sv",
    "rtl/top/rast_chan_out.sv",
    "rtl/top/rast_merge.sv",
    "rtl/top/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=bind",
      "+test=move",
      "+test=credits",
      "+test=reset",
      "+test=multicast",
      "+test=config",
      "+test=descent",
      "+test=bind_queue",
      "+test=interval",
      "+test=link"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rast_top.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}