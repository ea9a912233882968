# The 1.2 GHz speed grade: the RTL with both changes (the ECO 2 source copy), synthesized and laid out again at the
# grade's period around four of its lanes, in the release's outline. Its grid and bumps are therefore the
# release's, and the rebuilt check below holds the release's committed bump sources to what this level's power
# grid script writes.
include = ["signoff/sdm_top_fast.limits.toml", "signoff/sdm_top.sources.toml"]
design = "build/eco2/src/design.json"

[vars]
lane = "build/fast/sdm_lane"

[files]
synth = "build/fast/sdm_top/synth.v"
def = "build/fast/sdm_top/final.def"
gds = "build/fast/sdm_top/final.gds"

[[rebuilt]]
committed = "signoff/sdm_top.sources.toml"
built = "build/fast/sdm_top/power_sources.toml"

# The workload runs at the grade's period, which the bench takes as a plusarg, so that power counts the grade's
# activity.
[power]
workload = "+test=workload +seed=1 +cases=build/eco2/src/tests/cases +period_ns=0.83333"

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
sdc = ["build/fast/constraints/sdm_top.case_func.sdc", "build/fast/constraints/sdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/constraints/sdm_top.case_shift.sdc", "build/fast/constraints/sdm_top.shift.sdc"]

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

