# The bump sources are written by the power grid script at each floorplan; the rebuilt check below holds this
# committed copy to that output, so it always matches the M9 straps.
include = ["signoff/sdm_top.limits.toml", "signoff/sdm_top.sources.toml"]
design = "build/eco2/src/design.json"

[vars]
lane = "build/eco2/sdm_lane"

[files]
synth = "build/eco2/sdm_top/synth.v"
def = "build/eco2/sdm_top/final.def"
gds = "build/eco2/sdm_top/final.gds"

[[rebuilt]]
committed = "signoff/sdm_top.sources.toml"
built = "build/sdm_top/power_sources.toml"

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/src/tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco2/src/tb/fakeram_256x64.sv"]

# The hardened lane, placed four times: its routed abstract, its GDS, a timing view per corner, each written in
# a session of its own, and its own whole run on that GDS. Its RTL stands in design.json.
[[macro]]
name = "sdm_lane"
lef = "$lane/views/sdm_lane.lef"
gds = "$lane/final.gds"
report = "$lane/signoff/report.json"

[macro.lib]
slow = "$lane/views/sdm_lane_ss.lib"
typical = "$lane/views/sdm_lane_tt.lib"
fast = "$lane/views/sdm_lane_ff.lib"

[[mode]]
name = "func"
sdc = ["constraints/sdm_top.case_func.sdc", "constraints/sdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdm_top.case_shift.sdc", "constraints/sdm_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the top's chains 48 to 51 are stitched after the first placement, and every scan output then reaches its port through an AND with scan_en; the RTL ties the top's scan outputs low and leaves scan_in[51:48] unread"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone; bit 0 tells SEQ from NONSEQ and BUSY from IDLE, which a slave of single-word accesses does not need"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.ack"]
reason = "the four-phase command handshake: the request crosses into clk and the acknowledge back into hclk, each through an sdm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through u_core_reset, whose first two flops take it on their asynchronous resets"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_sync_n"]
reason = "the core's synchronized reset reaches the hclk side only through u_cdc.u_core_reset_sync, so that the host withdraws a command while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.g_stage[*].value", "u_ahb.region", "u_ahb.config_scale", "u_ahb.config_enable", "u_cdc.code"]
reason = "host registers that hold still from the request to the acknowledge; the core takes them only on a command that u_cdc.u_request_sync has raised"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot_*"]
reason = "the core loads the snapshot only on a snapshot command and holds it until the next; the host loads it into hrdata and noise only once u_cdc.u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset_sync.q"]
reason = "the hclk domain's synchronized hresetn enters u_threshold_clear_sync on clk, whose output holds the lanes' threshold at 4095 while the host side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.threshold"]
reason = "the host's threshold holds still from LOAD's request to its acknowledge, and the lanes take it only on threshold_load, which follows the command that u_cdc.u_request_sync has raised"

# ENGINEERING CHANGE
# The start is the ECO 1 top. The change moves no start cell. Listed are the new registers, which join the clock
# tree, and the start cells that it removes: the cones that the copied ones replace and the tie cells of the
# lanes' spare inputs 13 to 0. Sign-off refuses a name that matches no change, so the other new cells (the
# copied cones, the trunks to the lanes and the repair buffers, all named eco2_*) are not listed.
[frozen]
start = "build/eco1/sdm_top/final.def"
keep = ["clock_tree", "placement", "pins", "outline"]
except = [
    "threshold_load*", "u_ahb.threshold*", "u_threshold_clear_sync.*", "_3627_", "_3629_", "_3713_", "u_lane0_10",
    "u_lane0_11", "u_lane0_12", "u_lane0_15", "u_lane0_16", "u_lane0_17", "u_lane0_18", "u_lane0_19", "u_lane0_20",
    "u_lane0_21", "u_lane0_22", "u_lane0_23", "u_lane0_8", "u_lane0_9", "u_lane1_24", "u_lane1_25", "u_lane1_26",
    "u_lane1_27", "u_lane1_28", "u_lane1_31", "u_lane1_32", "u_lane1_33", "u_lane1_34", "u_lane1_35", "u_lane1_36",
    "u_lane1_37", "u_lane1_38", "u_lane1_39", "u_lane2_40", "u_lane2_41", "u_lane2_42", "u_lane2_43", "u_lane2_44",
    "u_lane2_47", "u_lane2_48", "u_lane2_49", "u_lane2_50", "u_lane2_51", "u_lane2_52", "u_lane2_53", "u_lane2_54",
    "u_lane2_55", "u_lane3_56", "u_lane3_57", "u_lane3_58", "u_lane3_59", "u_lane3_60", "u_lane3_63", "u_lane3_64",
    "u_lane3_65", "u_lane3_66", "u_lane3_67", "u_lane3_68", "u_lane3_69", "u_lane3_70", "u_lane3_71"
]
reason = "the decision threshold of ECO 2: the write-only host register, the load strobe and the clear synchronizer are new flops on existing clock leaves, the lanes' spare inputs are driven instead of tied, and the copied cones of the slave's decode replace the ones they change"

# Cells added or moved, in percent of the start's instances, which must stay under 2.
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells + cells_removed - cells_added)"
max = 2
