# CLOCK
# 1.2 GHz, the symbol rate of 153.6 GBd over 128
set clk_period 833.333

# SYMBOL VALID
# The top's repeater tree delivered it up to 119 ps past the top's budget at SS, lane registers included.
set sym_valid_tree 120
