# Spare bounds that the placed base cannot meet: every logic cell within 5 um
# of a spare of each kind, and 200 islands
set spare_islands_min 200
set spare_distance_limit 5
set spare_field_distance_limit 5
