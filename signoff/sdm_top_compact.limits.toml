# Compact derivative: the block with both engineering changes in a smaller outline. Every limit of the base top
# holds, and the outline and the power are bounded as below.
include = "signoff/sdm_top.limits.toml"

# From the lane's bound: a die 10 um wider than the lane and 493 um tall (four lanes, four 8 um channels, the 92 um
# strip and the south margin), at least 10% under the release's 52,604.8 um2.
[[goal]]
figure = "die_area_um2"
max = 46900

# Four lanes at their bound, 16.3 mW of shadow SRAMs and 1.0 mW of the top's cells, as in the release (99.56 mW).
[[goal]]
figure = "power_mw"
max = 100.2
