# Clock tree settings

# SLVT buffers keep the insertion delay under 350 ps at SS with the clock gates in the path; the tree adds a few
# hundred cells to the SLVT count. The skew bound leaves half of the 80 ps limit to routing and the fast corner.
export CFR_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL
export CFR_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CFR_CLOCK_MAX_SKEW = 40

# Repair after the tree
export CFR_HOLD_MARGIN = 10
