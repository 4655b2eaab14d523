include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile_eco1.removed.toml"]
design = "designs/mlse_tile_eco1.json"

[files]
synth = "build/mlse_tile_eco1/synth.v"
def = "build/mlse_tile_eco1/9_route.def"
gds = "build/mlse_tile_eco1/9_route.gds"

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

# ECO 1
# The bounds follow from the patch's synthesis (runs/eco1.rst). The new cones of the error
# counts and nearest-target registers are 2,885 cells and 80 registers, and repair may add a
# tenth to them. Only the old cones of the replaced registers can die, 1,820 cells and 10
# registers in release 1.1's synthesis. Rerouted nets are those that the new cells drive or
# read (2,965 and 1,015 at the cut) and those of the old cones (1,820 and 950 at the cut).
# No start cell may move. Gates that the threshold swap gives the SLVT flavour keep their names
# and places and count as resized, which has no bound (runs/eco1.rst).
[[goal]]
figure = "cells_added"
max = 3262

[[goal]]
figure = "cells_removed"
max = 1830

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6750
