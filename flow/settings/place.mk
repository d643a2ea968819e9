# Placement settings

export CFR_PLACE_DENSITY = 0.62
export CFR_SETUP_MARGIN = 0

# Kit cells that the layout steps may not add
export CFR_LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG*
