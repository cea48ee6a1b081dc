# ----------------------------------------------------------------------
# detour.mk
# Spare settings of the detour layout
# ----------------------------------------------------------------------

export SPARE_GROUP   = sg13g2_inv_1
export SPARE_REGIONS = alpha:u_alpha:1
