# ----------------------------------------------------------------------
# sdd_tile_trial.eco    Two spare inverters in series into one net
# ----------------------------------------------------------------------

# _07376_ runs from _24722_/Y (INVx1) to _24723_/B2 (AO32x1), both within
# 1 um of spare cluster 1_3. Its path has 271 ps of setup slack at SS and
# 144 ps of hold slack at FF in the release tile. The inverter pair keeps
# the function.

# instance          pin   net
spare_1_3_inv0      A     _07376_
spare_1_3_inv0      Y     eco_trial_0
spare_1_3_inv1      A     eco_trial_0
spare_1_3_inv1      Y     eco_trial_1
_24723_             B2    eco_trial_1
