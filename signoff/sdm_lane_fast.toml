# The 1.2 GHz speed grade: the RTL with both changes (the ECO 2 source copy), synthesized and laid out again at the
# grade's period in the release's outline. Its constraints are the shared files with the grade's period ahead of
# them, as make joins them.
include = "signoff/sdm_lane_fast.limits.toml"
design = "build/eco2/src/designs/sdm_lane.json"

[files]
synth = "build/fast/sdm_lane/synth.v"
def = "build/fast/sdm_lane/final.def"
gds = "build/fast/sdm_lane/final.gds"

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

# The top's bench cannot reach the lane's own reset of its valid registers, since the top holds tbl_busy through
# every core reset and keeps rst_n low for 48 cycles. This bench drives the lane's ports alone, with tbl_busy low
# and resets of 1 to 12 cycles in a full stream.
[[extra_bench]]
top = "sdm_lane_tb"
files = ["tb/fakeram_256x128.sv", "tb/fakeram_256x64.sv", "tb/sdm_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

[[mode]]
name = "func"
sdc = ["build/fast/constraints/sdm_lane.case_func.sdc", "build/fast/constraints/sdm_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast/constraints/sdm_lane.case_shift.sdc", "build/fast/constraints/sdm_lane.shift.sdc"]

# Lane port budgets, derived from the top's at the grade's period in the plan's section on the speed grade
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sym_valid"
modes = ["func"]
input_ns = [0.030, 0.662]

[[timing.port]]
name = "sym_valid"
modes = ["shift"]
input_ns = [0.030, 5.0]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.582]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.582]

[[timing.port]]
name = "llr*"
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan flops are swapped in and stitched in layout, so neither the synthesised netlist nor the RTL has the
# chains. The scan inputs are rewired, and the scan outputs, gated by scan_en, are compared with it held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

[[allow]]
what = "unread_input"
names = ["spare_in[14]", "spare_in[15]"]
reason = "spare_in bits 15 and 14 stay unused, and bits 13 to 0 carry the decision threshold, its load strobe and its clear"

