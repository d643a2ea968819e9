# Placement settings

export CFR_PLACE_DENSITY = 0.62
export CFR_SETUP_MARGIN = 0

# Largest leakage of a resized cell over the cell it replaces, empty for no bound; a cell's settings may set it
CFR_SIZING_LEAKAGE_LIMIT ?=
export CFR_SIZING_LEAKAGE_LIMIT

# Kit cells that the layout steps may not add
export CFR_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG*

# Spare cells
# 64 groups of twelve gates, a tie cell and, in every second group, a scan flop come to about 1% of the cells.
export CFR_SPARE_GROUPS = 64
export CFR_SPARE_FLOP_EVERY = 2
export CFR_SPARE_COLUMNS = 8
export CFR_SPARE_ROWS = 6
export CFR_SPARE_FLAVOUR = R
