include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "design.json"

# The DRC deck runs the top's GDS in 422 windows. In the first whole run it took 7 minutes to
# cut them and 55 minutes to run them eight at a time (71 minutes for the whole run), against
# 42 minutes for the tile's whole deck at -j 4, so every time-out is raised fourfold.
patience = 4

[files]
synth = "build/mlse_top/synth.v"
def = "build/mlse_top/final.def"
gds = "build/mlse_top/final.gds"

# Each tile copy draws the power that the tile's own sign-off run in build/signoff/mlse_tile
# measured, so the tile's run must come before the top's.
[[macro]]
name = "mlse_tile"
lef = "build/mlse_top/tile/mlse_tile.lef"
gds = "build/mlse_tile/9_route.gds"
lib = { slow = "build/mlse_top/tile/mlse_tile_ss.lib", typical = "build/mlse_top/tile/mlse_tile_tt.lib", fast = "build/mlse_top/tile/mlse_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mlse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains of the top's own registers are added in its layout, and the tiles' chains are joined to the top's ports there"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.host_down", "u_cfg_cdc.lane_down", "u_cfg_cdc.lane_ready", "u_cfg_cdc.u_config_receive.acknowledge",
        "u_cfg_cdc.u_config_send.request", "u_cfg_cdc.u_snapshot_receive.acknowledge", "u_cfg_cdc.u_snapshot_send.request",
        "u_cfg_cdc.u_host_down_sync.q", "u_cfg_cdc.u_lane_down_sync.q"]
reason = "request and acknowledge of the configuration and snapshot handshakes, the reset status of each side and its echo back, each into a sync_cell"

[[crossing]]
scheme = "reset"
modes = ["func", "shift"]
from = ["lane_rst_n"]
to = ["u_lane_rst_sync.first_stage"]
reason = "the PHY's asynchronous lane reset enters only its two-stage synchronizer, in both modes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_config_send.held"]
to = ["u_cfg_cdc.u_config_receive.word"]
reason = "held configuration word, loaded on the synchronized request and unchanged while its handshake is busy"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.u_snapshot_send.held"]
to = ["u_cfg_cdc.u_snapshot_receive.word"]
reason = "held counter snapshot, loaded on the synchronized request and unchanged while its handshake is busy"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above 19, and the slave tells a transfer from an idle or busy cycle by htrans[1] alone"

# PORT BUDGETS
# The specification's budgets stand in the limits. These add the scan ports, the shift mode
# and the drivers and loads that the constraints state.
[[timing.port]]
name = "lane_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[34]"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out[34]"
modes = ["func"]
output_ns = [0.0, 0.5]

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
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# COVERAGE AND MUTANT EXCEPTIONS
[[coverage.exclude]]
module = "cnt_bank"
text = ["sum[32] ? '1 : sum[31:0]"]
reason = "saturation needs 2^32 counted events; at the most the lane can count (48 errors a cycle) that is 9e7 lane cycles, about 85 ms of traffic and some nine hours of simulation"
