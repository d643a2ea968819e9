# Synthesis settings

# Bar the kit's narrow-pin cells, the scan flops (swapped in after the floorplan) and DFFHQx4, which has no scan twin.
export CFR_SYNTH_LIBS = $(CFR_SLOW_LIBS)
export CFR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* ICG*
export CFR_CLOCK_GATE_CELLS = *u_icg*
export CFR_SLVT_MAX_PCT = 35
