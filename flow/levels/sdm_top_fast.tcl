# Settings of the 1.2 GHz speed grade's top (sdm_top_fast). The plan's section on the speed grade derives them.

# HOLD REPAIR
# The grade's lanes are clocked 12 to 19 ps before the top's registers at FF (R22), so flat timing's mean of all
# registers lies that much before the top's own.
set top_flat_input_hold 1
# Margin under the lanes' mean for that repair, in ps
set top_flat_hold_margin 6
