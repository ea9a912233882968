kind = "block"
kit = "asap7"
cells = 20000                    # twice the planned 10,000 of the top's own logic

[limits]
ir_drop_pct = 1.8                # the top's share of 2.5% per rail; each lane takes 0.7%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889               # 1.125 GHz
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

# West edge, carrier recovery
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.578]

# East edge, FEC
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

# Outline at RTL freeze: 102.06 x 515.43 um, four lanes at 46% starting utilization, 8 um channels, the top strip
[[goal]]
figure = "die_area_um2"
max = 52610
