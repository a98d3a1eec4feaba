# Chiloe-RXP compact derivative: layout settings over the base's

# Floorplan
# The derivative's die comes from its area goal, not from the base's outline
unset die_width
# The die stays that of release 1.1 (the widest step within the goal), which
# the netlist of release 1.4 fills to 68%
set target_utilization 0.68
set die_area_limit 22000
set sram_row_gap 1.2

# Placement
set placement_density 0.72
