include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth.v"
def = "build/mlse_tile/9_route.def"
gds = "build/mlse_tile/9_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "every tile carries the scan interface of the top, and its clock gates take their test enable from scan_en, so nothing inside the tile reads scan_mode"

# PORT BUDGETS
# The tile's own budgets, derived in its constraints from the lane hops between tiles.
[[timing.port]]
name = "lane_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "win_in_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "res_in_*"
modes = ["func"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "win_out_*"
modes = ["func"]
output_ns = [0.0, 0.706]

[[timing.port]]
name = "res_out_*"
modes = ["func"]
output_ns = [0.0, 0.706]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
