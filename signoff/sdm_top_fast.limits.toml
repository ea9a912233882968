# Faster speed grade: the block with both engineering changes at 1.2 GHz (153.6 GBd / 128) in the release's
# outline. It stands alone, since an included file can't be overridden: the base top's limits with the period and
# the west-edge budget at 65% of it, and goals on outline and power.
kind = "block"
kit = "asap7"
cells = 20000                    # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                # the top's share of 2.5% per rail; each lane takes 0.7%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The requirements give 6 and 4 mW at 1.125 GHz; a read every cycle scales them with the clock
macro_mw.fakeram_256x128 = 6.4
macro_mw.fakeram_256x64 = 4.27

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8334               # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                  # AHB fabric, 400 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# West edge, carrier recovery: 65% of the period, 541.7 ps at 1.2 GHz
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_pct = [0, 65]

# East edge, FEC: 400 ps, since the FEC's input logic takes the same time at either clock
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# North edge, AHB-Lite
[[timing.port]]
name = "hresetn"                 # released on an hclk edge, as AMBA requires
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 1.125]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 1.125]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 1.125]

# Other ports, such as scan: half the period of their clock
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

# Throughput and the fixed decision latency, from the top-level bench
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4

[[goal]]
figure = "bench_llrs_per_cycle"
min = 24

[[goal]]
figure = "bench_decision_latency"
max = 9

# The release's outline, 102.06 x 515.43 um, so that the speed grade takes the release's place in the chip.
# Width and height are bounded each, 10 nm over, which admits no further site or row.
[[goal]]
figure = "die_area_um2"
max = 52610

[[goal]]
figure = "die_width_um"
max = 102.07

[[goal]]
figure = "die_height_um"
max = 515.44

# Four lanes at their bound, the shadow SRAMs at 1.2 GHz (10.67 + 6.72 mW) and the top's 1.0 mW of cells scaled as
# the lane's: 90.4 + 17.39 + 1.23 = 109.02, so 109.1 mW.
[[goal]]
figure = "power_mw"
max = 109.1
