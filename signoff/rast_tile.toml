include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"
patience = 2

# the results stage whose database is judged as the final layout; a check of
# the synthesized netlist alone (the rtl check) passes -D netlist_stage=1_synth,
# and the ECO stage's layout -D flow_variant=eco
[vars]
netlist_stage = "6_final"
flow_variant = "base"

[files]
synth = "build/flow/rast_tile/results/asap7/rast_tile/base/1_2_yosys.v"
odb = "build/flow/rast_tile/results/asap7/rast_tile/$flow_variant/$netlist_stage.odb"
gds = "build/flow/rast_tile/results/asap7/rast_tile/$flow_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the clock-gate test enables are stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["in_data[220]", "in_data[221]", "in_data[222]", "in_data[223]", "in_data[224]",
         "in_data[225]", "in_data[226]", "in_data[227]", "in_data[228]", "in_data[229]",
         "in_data[230]", "in_data[231]", "in_data[232]", "in_data[233]", "in_data[234]",
         "in_data[235]", "in_data[236]", "in_data[237]", "in_data[238]"]
reason = "bits [238:220] of the tile input beat are unused (interface specification, Tile ports: tile input beat); the top drives them zero and the tile stores only the payload [219:0] and the kind bit [239]"

[[allow]]
what = "constant_output"
names = ["out_data[8]", "out_data[9]", "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]",
         "out_data[14]", "out_data[15]", "out_data[16]", "out_data[17]", "out_data[18]", "out_data[19]",
         "out_data[20]", "out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]",
         "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]",
         "out_data[32]", "out_data[33]", "out_data[43]"]
reason = "coverage word bits that a stamp of 8 samples never sets: mask bits 8 to 31, the two low bits of the pixel x and the low bit of the pixel y (interface specification, Coverage word); the output stage stores only the live bits"

# Port budgets of the partition: the project's split of the block's budgets
# (constraints/rast_tile.sdc gives the derivation). The tile's clock comes from
# the top's clock gate.
[[timing.port]]
name = "clk"
driver = "ICGx1_ASAP7_75t_L"

# The static test controls carry the top's hop alone; scan data follows the
# falling-edge rule through the top's lock-up latches.
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"

# Every other input leaves the top's falling-edge stage: half a period plus
# the input hop (180 ps); outputs are captured at the top after the output hop
# (280 ps) and its setup.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.18]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.3

[[timing.port]]
name = "*"
input_ns = [0.4715, 0.6515]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.3
