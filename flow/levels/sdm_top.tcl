# Settings of the release's top, its engineering changes and the compact derivative's top. The top's scripts read
# them through LEVEL_SETTINGS.

# HOLD REPAIR
# Repair the core-clock inputs' hold from the mean of all registers (1) or of the top's own (0).
set top_flat_input_hold 0
# Margin under the lanes' mean for that repair, in ps
set top_flat_hold_margin 0
