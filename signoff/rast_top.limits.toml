# rast_top: the Hunstanton-RAST block, sixteen rast_tile partitions under the top.
# Limits from the Hunstanton-RAST requirements.
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the planned 15,000-cell top (tiles are hardened blocks)

[limits]
ir_drop_pct = 3.0                  # static IR drop at most 3% per rail

[routing]
top_layer = "M7"                   # signals route to M7
top_supply_layer = "M9"            # M8 and M9 carry power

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

# Port budgets. The specific entries come first; the first that matches binds, key by key.
# Triangle bus from the viewport stage: 425 ps outside, both directions.
[[timing.port]]
name = "tri_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Credit returns from pixel dispatch: 470 ps outside.
[[timing.port]]
name = "cov*_credit"
modes = ["func"]
input_ns = [0.0, 0.470]

# Coverage channels to pixel dispatch: 380 ps outside.
[[timing.port]]
name = "cov*"
modes = ["func"]
output_ns = [0.0, 0.380]

# Scan ports in shift mode at 100 MHz: 40% of the period outside.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port and mode: the strictest functional budget, and the drive and load
# of a neighbour across the shared south channel.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Block throughput: sixteen stamps tested per cycle.
[[goal]]
figure = "bench_tested_stamps_per_kcycle"
min = 16000

# Block throughput: four covered stamps delivered per cycle.
[[goal]]
figure = "bench_delivered_stamps_per_kcycle"
min = 4000

# Outline fixed at RTL freeze: 1.3:1 height to width around the 4 x 4 tile array with
# channels of at most 10 um and the south strip (about 633 x 822 um); it does not grow.
[[goal]]
figure = "die_area_um2"
max = 521500
