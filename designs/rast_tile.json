{
  "top": "rast_tile",
  "files": [
    "rtl/common/rast_pkg.sv",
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
    "rtl/tile/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rast_tile_tb",
    "files": ["tb/rast_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=random", "+test=fill_rule", "+test=scales", "+test=config_order",
                 "+test=sleep_wake", "+test=credits", "+test=reset", "+test=degenerate"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/rast_tile.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
