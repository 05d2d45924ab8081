# rast_tile: the raster tile, one hardened partition instantiated 16 times in rast_top.
# Limits from the Hunstanton-RAST requirements. Port budgets of the partition are the
# project's own split of the block's budgets and are not fixed here.
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the planned 30,000-cell tile

[limits]
ir_drop_pct = 3.0                  # static IR drop at most 3% per rail

[routing]
top_layer = "M5"                   # tiles route M1 to M5
top_supply_layer = "M5"

# Scan shift at 100 MHz. Listed first: the first entry that matches binds.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The functional clock at 1.06 GHz, and any other mode.
[[timing.clock]]
name = "*"
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

# A tile tests one stamp per cycle: 1,000 per 1,000 cycles while work is queued.
[[goal]]
figure = "bench_tile_stamps_per_kcycle"
min = 1000

# A tile sets up one triangle every eight cycles.
[[goal]]
figure = "bench_setup_interval_cycles"
max = 8

# Outline fixed at RTL freeze: a square at 60% starting utilization of the frozen
# RTL's synthesized area with scan (about 144.2 to 144.7 um a side); it does not grow.
[[goal]]
figure = "die_area_um2"
max = 21000
