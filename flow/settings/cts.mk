# Clock tree settings

# SLVT buffers keep the insertion delay under 350 ps at SS with the clock gates in the path; the tree adds a few
# hundred cells to the SLVT count. The skew bound leaves half of the 80 ps limit to routing and the fast corner.
export CFR_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_SL
export CFR_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CFR_CLOCK_MAX_SKEW = 40

# Repair after the tree
export CFR_HOLD_MARGIN = 10

# Hold buffer, allowed to hold repair alone
export CFR_HOLD_BUFFER = HB4xp67_ASAP7_75t_R

# An SRAM clock gate may hang on a tree net whose driver is this close, in um
export CFR_SRAM_GATE_REACH = 50

# Scan chains are ordered again after the tree; a step onto another clock leaf counts as this many um of wire
export CFR_SCAN_LEAF_PENALTY = 15

# Buffers that may delay an SRAM clock gate's input, in chains of up to three
export CFR_SRAM_DELAY_BUFFERS = BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
