# ----------------------------------------------------------------------
# config.mk
# Spare settings of the test layout
# ----------------------------------------------------------------------

export SPARE_GROUP   = sg13g2_sdfrbp_1 sg13g2_nand2_1 \
                       sg13g2_inv_1
export SPARE_REGIONS = alpha:u_alpha:1 beta:u_beta,u_gamma:1
