# Chiloe-RXP 1.2 GHz speed grade: layout settings over the base's

# Floorplan: the base's die as it stands
set die_width 142.56

# Filler in every flavor that the grade places
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Combinational spares in low Vt, off the super low Vt share
set spare_flavor L
