# Settings of the 1.2 GHz speed grade's lane (sdm_lane_fast). The plan's section on the speed grade derives them.

# OUTLINE
# The release's core of 1,665 sites by 341 rows, so that the die stays 92.07 x 96.39 um. The utilization is what
# the grade's netlist gives in it and is only reported.
set lane_utilization 0.46
set lane_aspect [expr {92.0 / 90.0}]
set lane_core_size {89.910 92.070}
set lane_core_rows 0
set lane_die_area_max 8880

# MACROS
set lane_crossbar 38.0

# PINS
set lane_sym_share {0.55 0.95}
set lane_dec_share {0.15 0.50}
set lane_llr_share {0.10 0.90}

# PLACEMENT
set lane_place_density 0.58
set lane_layer_adjustment 0.25
