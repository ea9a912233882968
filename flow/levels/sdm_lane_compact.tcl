# Settings of the compact derivative's lane (sdm_lane_compact). The plan's section on the derivative derives them.

# OUTLINE
# The coordinate SRAM (84 um) and its north halo set the height: 320 rows (86.4 um) of core and a die of 90.72 um.
# The width follows from the utilization, and the die must stay within the specification's 7,700 um2.
set lane_utilization 0.58
set lane_aspect [expr {92.0 / 90.0}]
set lane_core_size {}
set lane_core_rows 320
set lane_die_area_max 7700

# MACROS
set lane_crossbar 38.0

# PINS
set lane_sym_share {0.55 0.95}
set lane_dec_share {0.15 0.50}
set lane_llr_share {0.10 0.90}

# PLACEMENT
set lane_place_density 0.70
set lane_layer_adjustment 0.25
