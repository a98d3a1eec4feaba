# Chiloe-RXP compact derivative: layout settings over the base's

# Floorplan
set target_utilization 0.70
set die_area_limit 22000
set sram_row_gap 1.2

# Placement
set placement_density 0.72
