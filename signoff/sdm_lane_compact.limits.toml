# Compact derivative: the lane with both engineering changes in a smaller outline. Every limit of the base lane
# holds, and the outline and the power are bounded as below.
include = "signoff/sdm_lane.limits.toml"

# At least 13% under the release's 8,874.6 um2. At the 90.72 um height that the coordinate SRAM and its halo allow,
# the die is at most 84.9 um wide, about 57% utilization of the core less the SRAMs and halos.
[[goal]]
figure = "die_area_um2"
max = 7700

# The release's lane with both changes took 20.56 mW on the workload: 16.3 mW in the SRAMs and 4.2 mW in cells.
[[goal]]
figure = "power_mw"
max = 20.7
