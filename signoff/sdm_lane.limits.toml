kind = "block"
kit = "asap7"
cells = 44000                    # twice the planned 22,000 of one lane

[limits]
ir_drop_pct = 0.7                # the lane's share of 2.5% per rail; the top takes 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889               # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 92.07 x 96.39 um, from 46% starting utilization of the core less the SRAMs and halos
[[goal]]
figure = "die_area_um2"
max = 8880
