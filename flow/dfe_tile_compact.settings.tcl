# dfe_tile layout settings of the compact derivative, read after the level's own
# (specification, Compact derivative)

# The derivative is timed with the 1.0 GHz grade's constraints.
set sdc_stem $design

# The core comes from the floorplan's own computation at 70% starting
# utilization; the pins are placed from this floorplan, on the same edge.
set core_utilization 0.70

# Global placement spreads to a target density above the start, as the level's
# 0.68 stands above its 58%.
set place_density 0.82

# band of the floorplan check's utilization, in percent of the core
set floorplan_utilization_band {67 75}
