# Chiloe-RXP 1.2 GHz speed grade: layout settings over the base's

# Filler in every flavor that the grade places
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Combinational spares in low Vt, off the super low Vt share
set spare_flavor L

# Super low Vt only where a path needs it: after setup repair, cells of that
# flavor on paths with 60 ps of setup slack or more take low Vt (the ring node
# and register block's paths among them), and setup repair then mends any path
# that the swap cut too far
set vt_recovery_slack 60
