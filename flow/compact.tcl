# Chiloe-RXP compact derivative: layout settings over the base's

# Floorplan
set target_utilization 0.70

# Placement
set placement_density 0.72
