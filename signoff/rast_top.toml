include = "signoff/rast_top.limits.toml"
design = "design.json"
patience = 4

# the results stage whose database is judged as the final layout, as in the
# tile's configuration (-D netlist_stage=1_synth for the synthesized netlist);
# the recovered layouts are -D flow_variant=rec and -D tile_variant=rec
[vars]
netlist_stage = "6_final"
# the top's final layout: base, eco with the ECO stage, or rec after the
# Vt recovery
flow_variant = "base"
# the tile's final layout (base, eco or rec), as in the tile's configuration
tile_variant = "base"

[files]
synth = "build/flow/rast_top/results/asap7/rast_top/base/1_2_yosys.v"
odb = "build/flow/rast_top/results/asap7/rast_top/$flow_variant/$netlist_stage.odb"
gds = "build/flow/rast_top/results/asap7/rast_top/$flow_variant/6_final.gds"

[[macro]]
name = "rast_tile"
lef = "build/views/rast_tile.lef"
gds = "build/flow/rast_tile/results/asap7/rast_tile/$tile_variant/6_final.gds"
lib = { slow = "build/views/rast_tile_ss.lib", typical = "build/views/rast_tile_tt.lib", fast = "build/views/rast_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rast_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains (16 to 19), the scan flops and the clock-gate test enables are stitched by the flow after synthesis; the tile chains and their lock-up latches are in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches (DLLx1) at each junction of a scan chain between the top and a tile and between tiles, on the falling edge, in rast_top's RTL (design review DR-10); transparent only in shift"

[[allow]]
what = "unread_input"
names = ["tri_data[232]", "tri_data[233]", "tri_data[234]", "tri_data[235]", "tri_data[236]",
         "tri_data[237]", "tri_data[238]", "tri_data[239]", "tri_data[240]", "tri_data[241]",
         "tri_data[242]", "tri_data[243]", "tri_data[244]", "tri_data[245]", "tri_data[246]",
         "tri_data[247]", "tri_data[248]", "tri_data[249]", "tri_data[250]", "tri_data[251]"]
reason = "bits [251:232] of a triangle packet are zero (interface specification, Packets: triangle packet); the top reads them for no packet kind"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the two-flop synchronizer of rast_rst"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["scan_lockup_*_*"]
modes = ["func"]
reason = "the function mode's setup false paths from scan_in (rast_top SDC, Scan in function) make it asynchronous there; it reaches only chain steps, the lock-up latches among them, which pass data on only to SI pins and tile scan inputs, taken only with scan_en high (the scan_enable check); shift times it against clk"
