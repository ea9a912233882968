# Settings of the release lane (sdm_lane and its engineering changes). The lane's scripts read them through
# LEVEL_SETTINGS, so that every lane level builds from the same scripts.

# OUTLINE
# The core is sized from the utilization by the plan's definition (scan cells over the core less the SRAMs and
# their halos) and its aspect ratio, height over width.
set lane_utilization 0.46
set lane_aspect [expr {92.0 / 90.0}]
# Core width and height in um, which override both; empty derives them.
set lane_core_size {}
# Rows of the core; 0 takes the height from the aspect ratio.
set lane_core_rows 0
# Largest die area that the floorplan may give, in um2; 0 for none.
set lane_die_area_max 0

# MACROS
# Space between the SRAMs' pin edges, in um.
set lane_crossbar 38.0

# PINS
# Shares of the die height on the west and east edges, from the south edge.
set lane_sym_share {0.55 0.95}
set lane_dec_share {0.15 0.50}
set lane_llr_share {0.10 0.90}

# PLACEMENT
# Target density of global placement. The lane is bound by the crossbar's wires, so cells are spread to 0.58
# against 46% utilization.
set lane_place_density 0.58
# Global-route adjustment of M2 to M6 at placement and routing.
set lane_layer_adjustment 0.25
