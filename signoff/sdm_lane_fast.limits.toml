# Faster speed grade: the lane with both engineering changes at 1.2 GHz (153.6 GBd / 128) in the release's
# outline. It stands alone, since an included file can't be overridden: the base lane's limits with the period,
# and goals on outline and power.
kind = "block"
kit = "asap7"
cells = 44000                    # twice the planned 22,000 of one lane

[limits]
ir_drop_pct = 0.7                # the lane's share of 2.5% per rail; the top takes 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

# The release's outline, 92.07 x 96.39 um, so that the speed grade takes the release's place in the chip.
# Width and height are bounded each, 10 nm over, which admits no further site or row.
[[goal]]
figure = "die_area_um2"
max = 8880

[[goal]]
figure = "die_width_um"
max = 92.08

[[goal]]
figure = "die_height_um"
max = 96.40

# Dynamic power scales with the clock. Release lane with both changes: 10 mW that [power] adds for the SRAMs,
# 6.3 mW of SRAM Liberty power and 4.2 mW of cells (20.56 mW). At 1.2 GHz: 10.67 + 6.72 + 4.48 = 21.87 mW; the
# cells get 15% more for SLVT leakage and upsizing: 10.67 + 6.72 + 5.15 = 22.54, so 22.6 mW.
[[goal]]
figure = "power_mw"
max = 22.6
